import random
import sys

import numpy

from model import fp32
from model import frontend
from model import schedule as scheduler
from model import tile
from model.channels import Channel, Commands, compliance_image, physical

TOLERANCE = 1e-4
STEPS = 40


def float64_solve(coefficients, pattern):
    """Pressures of both circuits from the coefficient words, in float64."""
    value = [fp32.to_float(word) for word in coefficients]
    pressures = []
    for c in range(2):
        matrix = numpy.zeros((5, 5))
        rhs = numpy.zeros(5)
        for n in range(5):
            matrix[n, n] = value[32 + 5 * c + n]
            rhs[n] = value[42 + 5 * c + n]
        for o, (node_from, node_to) in enumerate(frontend.ORIFICES):
            is_open = o < frontend.COMMANDED or (pattern >> (2 * c + o - 6)) & 1
            if not is_open:
                continue
            g = value[8 * c + o]
            j = value[16 + 8 * c + o]
            for a, b in ((node_from, node_to), (node_to, node_from)):
                matrix[a, a] += g
                matrix[a, b] -= g
            rhs[node_from] -= j
            rhs[node_to] += j
        pressures += list(numpy.linalg.solve(matrix, rhs))
    return pressures


def compare_with_float64(model, channels):
    worst = 0.0
    for index, channel in enumerate(channels):
        coefficients, _ = frontend.front_end(model.state[index], model.params[index],
                                             channel.commands[0].beat(), model.compliance)
        for pattern in range(16):
            result = model.lane.run(coefficients, pattern)
            reference = float64_solve(coefficients, pattern)
            scale = max(1.0, max(abs(p) for p in reference))
            for node, expected in enumerate(reference):
                solved = fp32.to_float(result.pressure(node // 5, node % 5))
                worst = max(worst, abs(solved - expected) / scale)
    return worst


def run_steps(rom, channel, steps):
    model = tile.Tile([channel.params()], [channel.state()], compliance_image(4), rom)
    history = [list(model.state[0])]
    for step in range(steps):
        model.solve_channel(0, channel.commands[0].beat(), fixed_pass=False)
        history.append(list(model.state[0]))
    return history


def pressure(state, c, n):
    return fp32.to_float(state[5 * c + n])


def run(rom):
    failures = []

    # FLOAT64 SOLVE
    generator = random.Random('sanity')
    channels = [physical(generator, 1) for _ in range(8)]
    model = tile.Tile([c.params() for c in channels], [c.state() for c in channels],
                      compliance_image(4), rom)
    worst = compare_with_float64(model, channels)
    print(f'sanity: lane against float64 solve, 8 channels x 16 patterns, '
          f'worst relative difference {worst:.2e}')
    if worst > TOLERANCE:
        failures.append('float64 comparison')

    # PEDAL
    pedal = Channel()
    pedal.positions = [255, 0, 255, 255, 0, 0] * 2
    pedal.commands = [Commands(valves=list(pedal.positions), pedal=[100, 100])]
    history = run_steps(rom, pedal, STEPS)
    mc = [pressure(state, 0, 0) for state in history]
    caliper = [pressure(state, 0, 1) for state in history]
    print('sanity: pedal from rest, MC / caliper A bar: '
          + ' '.join(f'{a:.2f}/{b:.2f}' for a, b in zip(mc[::8], caliper[::8])))
    if not all(b > a for a, b in zip(mc, mc[1:])) or not all(b > a for a, b in zip(caliper, caliper[1:])):
        failures.append('pedal')

    # PUMP
    pump = Channel()
    pump.pressures = [0.0, 0.0, 0.0, 3.0, 0.0] * 2
    pump.volumes = [600.0, 600.0]
    pump.commands = [Commands(pump=[255, 255])]
    history = run_steps(rom, pump, STEPS)
    po = [pressure(state, 0, 4) for state in history]
    volume = [fp32.to_float(state[10]) for state in history]
    moved = -(volume[-1] - volume[0])
    caps = [fp32.to_float(word) for word in pump.params()[17:20]]
    mc_end = pressure(history[-1], 0, 0)
    received = caps[0] * mc_end + caps[2] * po[-1]
    print(f'sanity: pump, PO {po[0]:.2f} -> {po[-1]:.2f} bar, MC -> {mc_end:.2f} bar, '
          f'LPA volume {volume[0]:.3f} -> {volume[-1]:.3f} mm3, '
          f'moved {moved:.4f} mm3, received {received:.4f} mm3')
    if not (po[-1] > po[0] and volume[-1] < volume[0]):
        failures.append('pump')
    if abs(moved - received) > 0.01 * moved:
        failures.append('pump volume balance')

    if failures:
        print('FAIL: sanity ' + ', '.join(failures))
        return 1
    return 0


def main():
    rom = [word.encode() for word in scheduler.build().rom]
    return run(rom)


if __name__ == '__main__':
    sys.exit(main())
