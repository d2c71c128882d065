import itertools
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from model import fp32
from model import frontend
from model import lane
from model import sanity
from model import schedule as scheduler
from model import tile
from model.channels import Channel, Commands, Raw, bits, compliance_image, physical

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'
CURVES_LOADED = 4
FMA_RANDOM = 20000
RCP_RANDOM = 20000
STEP_START_DRAIN = 300

NEXT_BELOW_ONE = Raw(0x3F7FFFFF)
NEXT_ABOVE_ONE = Raw(0x3F800001)
DP_LAM_ODD = Raw(0x3F333333)     # 0.7
BELOW_ODD = Raw(0x3F333332)
ABOVE_ODD = Raw(0x3F333334)


# WRITING
def write_lines(path, values, digits):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(''.join(f'{value:0{digits}x}\n' for value in values))


def write_case(name, channels, fixed_pass, steps, rom, curves=None):
    params = [channel.params() for channel in channels]
    state = [channel.state() for channel in channels]
    compliance = compliance_image(CURVES_LOADED)
    curves_loaded = CURVES_LOADED
    for curve, starts in sorted((curves or {}).items()):
        if curve != curves_loaded:
            raise AssertionError(f'{name}: curve {curve} does not follow the loaded ones')
        for wheel, bank in enumerate(compliance):
            for segment, start in enumerate(starts):
                cap = (40.0 - 2.0 * segment) * (1.0 + 0.05 * wheel)
                bank[16 * curve + segment] = (bits(cap) << 32) | bits(start)
        curves_loaded += 1
    model = tile.Tile(params, state, compliance, rom)
    expect = []
    commands = []
    history = []
    for step in range(steps):
        beats = [channel.commands[step].beat() for channel in channels]
        results, records = model.step(beats, fixed_pass)
        commands += beats
        for record in records:
            expect += record
        history.append(results)

    folder = CASES / name
    control = 1 | (fixed_pass << 1)
    write_lines(folder / 'config.hex', [steps, fixed_pass, curves_loaded, control], 8)
    write_lines(folder / 'params.hex', [word for words in params for word in words], 8)
    halves = []
    for bank in compliance:
        for word in bank:
            halves += [word & fp32.MASK, word >> 32]
    write_lines(folder / 'compl.hex', halves, 8)
    write_lines(folder / 'state0.hex', [word for words in state for word in words], 8)
    write_lines(folder / 'cmds.hex', commands, 32)
    write_lines(folder / 'expect.hex', expect, 32)
    write_lines(folder / 'state_final.hex', [word for words in model.state for word in words], 8)
    return model, history


def summary(history):
    lines = []
    for step, results in enumerate(history):
        counts = Counter((r.passes, 'converged' if r.converged else 'error' if r.error
                          else 'not converged') for r in results)
        text = ', '.join(f'{count} x {passes} {kind}' for (passes, kind), count in sorted(counts.items()))
        lines.append(f'  step {step}: {text}')
    return lines


# WORKLOAD
def workload_channels():
    generator = random.Random('workload')
    return [physical(generator, 1) for _ in range(128)]


# CONVERGE
def never_converges():
    """The discharge check valve of circuit 0 has a negative flow coefficient."""
    channel = Channel()
    channel.k[7] = -0.3
    channel.qs_pump[0] = 0.02
    channel.pressures = [50.0, 40.0, 40.0, 2.0, 55.0] + [30.0, 25.0, 25.0, 2.0, 28.0]
    channel.volumes = [400.0, 400.0]
    channel.positions = [0, 0, 255, 255, 0, 0] + [255, 0, 255, 255, 0, 0]
    channel.pattern = 0
    command = Commands(valves=list(channel.positions), pump=[200, 0])
    channel.commands = [command, command]
    return channel


def converges_on_fourth_pass():
    """Negative check-valve coefficients in circuit 0 take four passes to settle."""
    channel = Channel(
        k=[0.0016, 0.000351, 0.000798, 0.000542, 0.000445, 0.000406, -0.424, -1.47,
           -0.000789, -0.000322, -0.000639, 0.000675, 0.000346, 0.000432, 0.36, 0.232],
        dp_lam=1.76, caps=[5.54, 116.0, 0.458, 6.11, 107.0, 0.943], clpa=[116.0, 107.0],
        qs_pump=[0.000244, 0.000568], qs_mc=[0.0023, 0.00387], curves=[2, 3, 1, 0], slew=7,
        pressures=[48.1, 21.6, 24.4, 1.95, 50.8, 31.8, 1.77, 28.8, 1.42, 28.5],
        volumes=[227.0, 152.0],
        positions=[255, 255, 255, 0, 0, 255, 29, 255, 0, 255, 255, 197], pattern=5)
    command = Commands(valves=[174, 66, 255, 0, 158, 251, 0, 0, 255, 28, 0, 30], pedal=[0, 49])
    channel.commands = [command, command]
    return channel


def converge_channels():
    generator = random.Random('converge')
    channels = [physical(generator, 2) for _ in range(128)]
    channels[5] = never_converges()
    channels[6] = converges_on_fourth_pass()
    return channels


def check_converge(history):
    first = history[0]
    passes = {r.passes for r in first if r.converged}
    if passes != {1, 2, 3, 4}:
        raise AssertionError(f'converge: converged pass counts {sorted(passes)}')
    for step in range(2):
        if history[step][5].converged or history[step][5].passes != 4:
            raise AssertionError(f'converge: channel 5 should not converge in step {step}')
    if not first[6].converged or first[6].passes != 4:
        raise AssertionError('converge: channel 6 should converge on pass 4')


# EDGE
def quiet(pressure=0.0):
    channel = Channel()
    channel.pressures = [pressure] * 10
    channel.volumes = [200.0 * pressure] * 2
    return channel


def hold(channel, steps=2, **fields):
    command = Commands(valves=list(channel.positions), **fields)
    channel.commands = [command] * steps
    return channel


def equal_pressures():
    channel = quiet(50.0)
    channel.positions = [255, 10, 200, 200, 30, 30] * 2
    channel.pattern = 0xF
    return hold(channel)


def boundary(dp_lam, dp):
    """Circuit 0 puts dp across inlet A and outlet A, circuit 1 across both check valves."""
    channel = quiet()
    channel.dp_lam = dp_lam
    channel.pressures = [dp, 0.0, dp, dp, dp] + [dp, 0.0, 0.0, dp, 0.0]
    channel.positions = [128] * 12
    channel.pattern = 0b0100
    return hold(channel)


def subnormal_dp():
    channel = quiet()
    channel.pressures = [Raw(0x00000001), Raw(0x00800000), Raw(0x80400000), Raw(0), Raw(0x00C00000),
                         Raw(0x80000000), Raw(0x007FFFFF), Raw(0), Raw(0x00800000), Raw(0x80800000)]
    channel.curves = [3, 3, 3, 3]
    channel.positions = [100] * 12
    channel.pattern = 0b0100
    return hold(channel)


def zero_openings(slewed):
    channel = quiet()
    channel.pressures = [80.0, 60.0, 40.0, 2.0, 85.0] + [80.0, 60.0, 40.0, 2.0, 75.0]
    channel.volumes = [400.0, 400.0]
    if slewed:
        channel.positions = [10, 15, 20, 5, 20, 1] * 2
        channel.slew = 20
    channel.commands = [Commands()] * 2
    return channel


def nan_parameter():
    channel = quiet(20.0)
    channel.qs_mc[1] = Raw(fp32.QNAN)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel, pedal=[10, 10])


def signalling_nan_coefficient():
    channel = quiet(20.0)
    channel.k[2] = Raw(0x7FA00000)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def infinite_capacitance():
    channel = quiet(20.0)
    channel.caps[2] = Raw(fp32.POS_INF)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def singular_then_recovers():
    """MC of circuit 0 has no capacitance and is cut off in step 0, so its pivot is zero."""
    channel = quiet(20.0)
    channel.pressures[5:10] = [20.0, 15.0, 15.0, 2.0, 18.0]
    channel.caps[0] = 0.0
    channel.slew = 255
    channel.positions = [0, 0, 255, 255, 0, 0] * 2
    isolated = Commands(valves=list(channel.positions))
    connected = Commands(valves=[255] + list(channel.positions[1:]))
    channel.commands = [isolated, connected]
    return channel


def reverse_check_valve():
    """Last dp of -4 bar across the closed discharge valve; the pump opens it."""
    channel = quiet()
    channel.k[7] = 1.0
    channel.dp_lam = 1.0
    channel.caps[0:3] = [5.0, 200.0, 0.5]
    channel.qs_pump[0] = 5.0 / 255.0
    channel.pressures = [14.0, 14.0, 14.0, 2.0, 10.0] + [0.0] * 5
    channel.volumes = [400.0, 0.0]
    channel.pattern = 0
    return hold(channel, pump=[255, 0])


def pressurize_from_rest():
    channel = quiet()
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel, pump=[200, 200], pedal=[100, 100])


def infinite_threshold():
    """Every orifice is laminar, and rsqrt of infinity gives g = +0."""
    channel = quiet(20.0)
    channel.dp_lam = Raw(fp32.POS_INF)
    channel.pressures = [60.0, 20.0, 30.0, 2.0, 55.0] * 2
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def nan_threshold():
    channel = quiet(20.0)
    channel.dp_lam = Raw(fp32.QNAN)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def huge_capacitance(pressure):
    """D_MC of circuit 0 is so large that its reciprocal flushes to zero; at a
    pressure above 0 bar cap * pn overflows as well."""
    channel = quiet(pressure)
    channel.caps[0] = HUGE
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def turbulent_zero_and_nan_coefficients():
    """Inlet A is turbulent in both circuits, with k = 0 in circuit 0 and a NaN
    k in circuit 1, so that halving g meets a zero and a NaN."""
    channel = quiet(20.0)
    channel.pressures[4] = 30.0
    channel.pressures[9] = 30.0
    channel.k[2] = 0.0
    channel.k[10] = Raw(fp32.QNAN)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def nan_caliper_pressure():
    channel = quiet(20.0)
    channel.pressures[1] = Raw(fp32.QNAN)
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


# COMPLIANCE PROBES
# Segment 8 is the first probe of every search. Curves 4 and 5 start it at
# patterns A and B, which are complements in bits 30:0, and curves 6 and 7 at
# -A and -B. Curve 8 starts it at a tiny negative pressure (exponent field 1),
# which is used where a raised exponent bit must make the magnitude larger:
# from -A or -B that gives pressures of up to 3e37 bar, at which the caliper
# capacitance no longer shows in the solved pressure. Every wheel meets 64
# first comparisons: the start pressure itself
# at +A and at -A, for each bit a pressure that differs from a start in that
# bit alone and is smaller in magnitude, and for each bit a negative pressure
# that differs in that bit alone and is larger in magnitude. Between them they
# set and clear every node of the comparator tree of the magnitudes and every
# input of the sign decision.
PROBE_A = 0x42555555
PROBE_B = 0x3DAAAAAA
SIGN = 0x80000000
NEGATIVE_ZERO = Raw(SIGN)
HUGE = Raw(fp32.from_float(3.0e38))
TINY = SIGN | 0x00C00000

PROBE_CURVES = {
    4: [0.0, 2.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0, Raw(PROBE_A),
        70.0, 90.0, 110.0, 135.0, 160.0, 190.0, 220.0],
    5: [0.0, 0.001, 0.002, 0.005, 0.01, 0.02, 0.03, 0.05, Raw(PROBE_B),
        0.1, 0.2, 0.5, 1.0, 2.0, 5.0, 10.0],
    6: [-200.0, -150.0, -120.0, -100.0, -90.0, -80.0, -70.0, -60.0, Raw(SIGN | PROBE_A),
        -40.0, -30.0, -20.0, -10.0, -5.0, NEGATIVE_ZERO, 0.0],
    7: [-50.0, -20.0, -10.0, -5.0, -2.0, -1.0, -0.5, -0.2, Raw(SIGN | PROBE_B),
        -0.05, -0.02, -0.01, NEGATIVE_ZERO, 0.0, 1.0, 10.0],
    8: [-200.0, -100.0, -50.0, -20.0, -10.0, -5.0, -2.0, -1.0, Raw(TINY),
        NEGATIVE_ZERO, 0.0, 1.0, 2.0, 5.0, 10.0, 20.0],
}
PROBE_SEGMENT = 8
CALIPER_WORDS = (1, 2, 6, 7)


def probe_comparisons():
    """(curve, caliper pressure) of the 64 first comparisons."""
    comparisons = [(4, Raw(PROBE_A)), (6, Raw(SIGN | PROBE_A))]
    for bit in range(31):
        curve = 4 if PROBE_A >> bit & 1 else 5
        comparisons.append((curve, Raw(int(PROBE_CURVES[curve][PROBE_SEGMENT]) ^ (1 << bit))))
    for bit in range(31):
        curve = 7 if PROBE_A >> bit & 1 else 6
        if bit > 23:
            curve = 8
        comparisons.append((curve, Raw(int(PROBE_CURVES[curve][PROBE_SEGMENT]) ^ (1 << bit))))
    return comparisons


def probe_channel(chosen):
    channel = quiet(20.0)
    channel.curves = [curve for curve, _ in chosen]
    for word, (_, pressure) in zip(CALIPER_WORDS, chosen):
        channel.pressures[word] = pressure
    channel.positions = [255, 0, 255, 255, 0, 0] * 2
    return hold(channel)


def probe_builders():
    """Channel k gives wheel w comparison k + 16 w, so every wheel meets all 64."""
    comparisons = probe_comparisons()
    count = len(comparisons)
    builders = []
    for index in range(count):
        chosen = [comparisons[(index + 16 * wheel) % count] for wheel in range(4)]
        builders.append((f'compliance probe {index}', lambda chosen=chosen: probe_channel(chosen)))
    return tuple(builders)


EDGE_DIRECTED = (
    ('all pressures equal, open valves', equal_pressures),
    ('at rest at 0 bar', lambda: hold(quiet())),
    ('dp exactly dp_lam = 1', lambda: boundary(1.0, 1.0)),
    ('dp just below dp_lam = 1', lambda: boundary(1.0, NEXT_BELOW_ONE)),
    ('dp just above dp_lam = 1', lambda: boundary(1.0, NEXT_ABOVE_ONE)),
    ('dp exactly dp_lam = 0.7', lambda: boundary(DP_LAM_ODD, DP_LAM_ODD)),
    ('dp just below dp_lam = 0.7', lambda: boundary(DP_LAM_ODD, BELOW_ODD)),
    ('dp just above dp_lam = 0.7', lambda: boundary(DP_LAM_ODD, ABOVE_ODD)),
    ('subnormal pressures and dp', subnormal_dp),
    ('zero openings', lambda: zero_openings(False)),
    ('openings slewed to zero', lambda: zero_openings(True)),
    ('NaN pedal scale', nan_parameter),
    ('signalling NaN flow coefficient', signalling_nan_coefficient),
    ('infinite PO capacitance', infinite_capacitance),
    ('zero pivot in step 0, recovers in step 1', singular_then_recovers),
    ('check valve linearized at reverse dp', reverse_check_valve),
    ('pressurized from 0 bar by pedal and pump', pressurize_from_rest),
    ('infinite dp_lam', infinite_threshold),
    ('NaN dp_lam', nan_threshold),
    ('huge MC capacitance at 0 bar', lambda: huge_capacitance(0.0)),
    ('huge MC capacitance at 20 bar', lambda: huge_capacitance(20.0)),
    ('turbulent inlet with k = 0 and k = NaN', turbulent_zero_and_nan_coefficients),
    ('NaN caliper pressure', nan_caliper_pressure),
) + probe_builders()


def edge_channels():
    generator = random.Random('edge')
    channels = [build() for _, build in EDGE_DIRECTED]
    while len(channels) < 128:
        channels.append(physical(generator, 2))
    return channels


def _turbulent(channel, c, o):
    params = channel.params()
    state = channel.state()
    node_from, node_to = frontend.ORIFICES[o]
    position = 1 if o >= frontend.COMMANDED else channel.positions[6 * c + o]
    _, _, turbulent = frontend.linearize(params[8 * c + o], position, params[frontend.PARAM_DP_LAM],
                                         state[5 * c + node_from], state[5 * c + node_to],
                                         o >= frontend.COMMANDED)
    return turbulent


def check_edge(channels, history):
    names = [name for name, _ in EDGE_DIRECTED]

    def result(name, step=0):
        return history[step][names.index(name)]

    def expect(condition, text):
        if not condition:
            raise AssertionError(f'edge: {text}')

    # laminar at and below the threshold, turbulent above; reverse check valve always laminar
    for label, turbulent in (('exactly', False), ('just below', False), ('just above', True)):
        for dp_lam in ('1', '0.7'):
            index = names.index(f'dp {label} dp_lam = {dp_lam}')
            channel = channels[index]
            for c, o in ((0, 2), (0, 4), (1, 6)):
                expect(_turbulent(channel, c, o) == turbulent, f'channel {index} orifice {o}')
            expect(not _turbulent(channel, 1, 7), f'channel {index} reverse check valve')

    for name in ('NaN pedal scale', 'signalling NaN flow coefficient', 'infinite PO capacitance'):
        for step in range(2):
            expect(result(name, step).error and result(name, step).sticky, f'{name} step {step}')

    first = result('zero pivot in step 0, recovers in step 1', 0)
    second = result('zero pivot in step 0, recovers in step 1', 1)
    expect(first.error and first.sticky, 'zero pivot errs in step 0')
    expect(not second.error and second.sticky, 'zero pivot recovers with the sticky bit')

    reverse = result('check valve linearized at reverse dp')
    expect(reverse.converged and reverse.passes == 2 and reverse.patterns == [0, 2, 2],
           f'reverse check valve opens and converges, patterns {reverse.patterns}')

    for name in ('NaN dp_lam', 'huge MC capacitance at 20 bar', 'turbulent inlet with k = 0 and k = NaN',
                 'NaN caliper pressure'):
        for step in range(2):
            expect(result(name, step).error and result(name, step).sticky, f'{name} step {step}')
    for name in ('infinite dp_lam', 'huge MC capacitance at 0 bar'):
        for step in range(2):
            expect(not result(name, step).error, f'{name} step {step}')

    # the probe curves are ordered by key, and each comparison falls as intended
    for curve, starts in PROBE_CURVES.items():
        keys = [fp32.key(bits(start)) for start in starts]
        expect(keys == sorted(keys), f'curve {curve} is not ordered')
    for curve, pressure in probe_comparisons():
        start = int(PROBE_CURVES[curve][PROBE_SEGMENT])
        smaller = (pressure & 0x7FFFFFFF) < (start & 0x7FFFFFFF)
        expect(pressure == start or smaller == (curve in (4, 5)), f'curve {curve} probe {pressure:08x}')
        stepped = fp32.key(start) <= fp32.key(pressure)
        expect(stepped == (pressure == start or smaller == bool(start & SIGN)), f'curve {curve} probe {pressure:08x}')

    for step in range(2):
        rest = result('pressurized from 0 bar by pedal and pump', step)
        for c in range(2):
            for n in (0, 1, 2, 4):
                expect(fp32.to_float(rest.pressures[5 * c + n]) > 0.0, f'pressurized node {n}')
    return names


# CURVE REWRITE
# Every channel selects curve 0, and the host writes one segment word of each
# wheel in turn while the step runs. A channel takes each wheel's capacitance
# from one version of that word, and a wheel belongs to one circuit, so each
# circuit has one result for each pair of versions of its two wheels. The
# other segments start at +infinity, with a capacitance that no search
# reaches.
REWRITE_CHANNELS = 32
REWRITE_CHECKED = 4
REWRITE_CONTROL = 1
UNREACHED_CAP = 8.0
INFINITY = Raw(fp32.POS_INF)


@dataclass
class Rewrite:
    segment: int
    loaded: dict    # segment: (p_lo, cap)
    writes: tuple   # (p_lo, cap) of alternate rounds


REWRITES = {
    'rewrite_terms': Rewrite(segment=0, loaded={0: (0.0, 1.5)},
                             writes=((0.0, 0.25), (0.0, 2.75))),
    'rewrite_search': Rewrite(segment=8, loaded={0: (0.0, 1.5), 8: (0.0, 0.25)},
                              writes=((INFINITY, 2.75), (0.0, 0.25))),
}


def segment_word(p_lo, cap):
    return (bits(cap) << 32) | bits(p_lo)


def rewrite_curve(rewrite):
    return [segment_word(*rewrite.loaded.get(segment, (INFINITY, UNREACHED_CAP))) for segment in range(16)]


def rewrite_versions(rewrite, curve):
    """The loaded word first, then each written word that differs from those before it."""
    versions = [curve[rewrite.segment]]
    for p_lo, cap in rewrite.writes:
        word = segment_word(p_lo, cap)
        if word not in versions:
            versions.append(word)
    return versions


def rewrite_channels():
    channels = workload_channels()[:REWRITE_CHANNELS]
    for channel in channels:
        channel.curves = [0] * 4
    return channels


def rewrite_image(curve, segment, wheel_words):
    image = compliance_image(0)
    for bank, word in zip(image, wheel_words):
        bank[0:16] = curve
        bank[segment] = word
    return image


def settle_circuit(solver, coefficients, pattern, c):
    """Pressures of circuit c and the pass whose next pattern keeps its check
    valves (5 when none of four does)."""
    mask = 0b11 << (2 * c)
    passes = 0
    while True:
        passes += 1
        result = solver.run(coefficients, pattern)
        if result.error:
            raise AssertionError(f'circuit {c}: error in pass {passes}')
        following = result.next_pattern(pattern)
        if not (following ^ pattern) & mask:
            settled = passes
            break
        if passes == tile.MAX_PASSES:
            settled = passes + 1
            break
        pattern = following
    return [result.pressure(c, n) for n in range(frontend.NODES)] + [settled]


def check_rewrite(name, rom, channel, versions, image_of, circuits):
    """Every choice of versions for the four wheels, solved as a whole channel,
    is the pair of its circuits' results."""
    count = len(versions)
    model = tile.Tile([channel.params()], [channel.state()], image_of([versions[0]] * 4), rom)
    for choice in itertools.product(range(count), repeat=4):
        model.state[0] = channel.state()
        model.compliance = image_of([versions[v] for v in choice])
        result = model.solve_channel(0, channel.commands[0].beat(), fixed_pass=False)
        settled = 0
        for c in range(2):
            entry = circuits[c][choice[2 * c] * count + choice[2 * c + 1]]
            settled = max(settled, entry[-1])
            if result.pressures[5 * c:5 * c + 5] != entry[:-1]:
                raise AssertionError(f'{name}: versions {choice}, circuit {c} differs from the whole channel')
        if (result.passes, result.converged) != (min(settled, tile.MAX_PASSES), int(settled <= tile.MAX_PASSES)):
            raise AssertionError(f'{name}: versions {choice}, passes differ from the whole channel')
        if result.error or result.sticky:
            raise AssertionError(f'{name}: versions {choice}, error or sticky bit')


def write_rewrite_case(name, rewrite, rom):
    solver = lane.Lane(rom)
    curve = rewrite_curve(rewrite)
    versions = rewrite_versions(rewrite, curve)
    count = len(versions)

    def image_of(wheel_words):
        return rewrite_image(curve, rewrite.segment, wheel_words)

    lines = []
    settled = Counter()
    for index, channel in enumerate(rewrite_channels()):
        state = channel.state()
        beat = channel.commands[0].beat()
        circuits = []
        for c in range(2):
            results = []
            for first, second in itertools.product(versions, repeat=2):
                wheel_words = [versions[0]] * 4
                wheel_words[2 * c:2 * c + 2] = [first, second]
                coefficients, _ = frontend.front_end(state, channel.params(), beat, image_of(wheel_words))
                results.append(settle_circuit(solver, coefficients, state[frontend.STATE_FLAGS] & 0xF, c))
            circuits.append(results)
            lines += [word for result in results for word in result]
            settled.update(result[-1] for result in results)
        if index < REWRITE_CHECKED:
            check_rewrite(name, rom, channel, versions, image_of, circuits)

    folder = CASES / name
    written = [half for p_lo, cap in rewrite.writes for half in (bits(p_lo), bits(cap))]
    halves = [half for word in curve for half in (word & fp32.MASK, word >> 32)]
    write_lines(folder / 'rewrite.hex', [REWRITE_CHANNELS, count, rewrite.segment, REWRITE_CONTROL]
                + written + halves, 8)
    write_lines(folder / 'circuits.hex', lines, 8)
    text = ', '.join(f'{number} settle in pass {passes}' if passes <= tile.MAX_PASSES
                     else f'{number} do not settle' for passes, number in sorted(settled.items()))
    return f'{name}: {count} versions a wheel, {sum(settled.values())} circuit results, {text}'


# FMA AND RECIPROCAL VECTORS
PATTERNS = [0x7FFFFF, 0x000000, 0x555555, 0x2AAAAA] + [1 << i for i in range(23)]
SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF,
            0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
            0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
            0x40000000, 0x3F000000]

# 31 * 1082401 = 2**25 - 1, so the product is a tie just below 2**-126
TIE_A = fp32.pack(0, 31, -68)
TIE_B = fp32.pack(0, 1082401, -83)


def fma_vectors():
    generator = random.Random('fma')
    vectors = []

    # directed mantissa patterns
    for index_a, fraction_a in enumerate(PATTERNS):
        for index_b, fraction_b in enumerate(PATTERNS):
            sign = ((index_a + index_b) & 1) << 31
            a = (127 << 23) | fraction_a
            b = sign | (127 << 23) | fraction_b
            product = fp32.mul(a, b)
            addend = (128 << 23) | PATTERNS[(index_a * 7 + index_b) % len(PATTERNS)]
            vectors += [(a, b, 0, 0), (a, b, addend, 2), (a, b, product, 2), (a, b, product, 1)]

    # specials
    small = [0x00000000, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000,
             0x3F800000, 0xC0400000]
    for a in SPECIALS:
        for b in SPECIALS:
            for c in small:
                vectors.append((a, b, c, generator.randrange(4)))

    # overflow, flush boundary, exact cancellation
    vectors += [
        (0x7F7FFFFF, 0x40000000, 0x00000000, 0),
        (0x7F7FFFFF, 0x3F800000, 0x73000000, 0),
        (0x7F7FFFFF, 0x3F800000, 0x72800000, 0),
        (0x7F7FFFFF, 0x3F800000, 0x73000000, 3),
        (0x3F7FFFFF, 0x00800000, 0x00000000, 0),
        (0x3F7FFFFE, 0x00800000, 0x00000000, 1),
        (0x3F7FFFFF, 0x00800001, 0x00000000, 0),
        (TIE_A, TIE_B, 0x00000000, 0),
        (TIE_A, TIE_B, 0x00000000, 1),
        (0x20000000, 0x20000000, 0x00000000, 0),
        (0x1FFFFFFF, 0x20000000, 0x00000000, 0),
        (0x20000000, 0x20000000, 0x00800000, 1),
        (0x40400000, 0x40A00000, 0xC1700000, 0),
        (0x40400000, 0x40A00000, 0x41700000, 1),
        (0x40400000, 0x40A00000, 0x41700000, 2),
        (0x80000000, 0x3F800000, 0x80000000, 0),
        (0x80000000, 0x3F800000, 0x00000000, 2),
        (0x00000000, 0x3F800000, 0x00000000, 3),
        (0x7F800000, 0x00000000, 0x3F800000, 0),
        (0x7F800000, 0x3F800000, 0x7F800000, 2),
    ]
    for _ in range(200):
        exponent_a = generator.randint(40, 90)
        exponent_b = 128 - exponent_a + generator.randint(-1, 1)
        a = (generator.getrandbits(1) << 31) | (exponent_a << 23) | generator.getrandbits(23)
        b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        vectors.append((a, b, 0, generator.randrange(4)))

    # random
    for index in range(FMA_RANDOM):
        kind = index % 4
        if kind == 0:
            a, b, c = (generator.getrandbits(32) for _ in range(3))
        else:
            def operand():
                return ((generator.getrandbits(1) << 31) | (generator.randint(107, 147) << 23)
                        | generator.getrandbits(23))
            a, b, c = operand(), operand(), operand()
            if kind == 3:
                c = fp32.mul(a, b) ^ (generator.getrandbits(1) << 31)
                c = (c & 0xFF800000) | ((c + generator.randint(-3, 3)) & 0x7FFFFF)
        vectors.append((a, b, c, generator.randrange(4)))

    lines = []
    for a, b, c, control in vectors:
        lines += [a, b, c, control, fp32.fma(a, b, c, control & 1, control >> 1)]
    return lines, len(vectors)


def rcp_vectors():
    generator = random.Random('rcp')
    inputs = list(SPECIALS)
    for exponent in range(1, 255):
        inputs += [exponent << 23, (exponent << 23) | 0x7FFFFF, 0x80000000 | (exponent << 23) | 0x555555]
    for fraction in PATTERNS:
        inputs += [(127 << 23) | fraction, (253 << 23) | fraction, (1 << 23) | fraction]
    inputs += [0x7E800001, 0x7E7FFFFF, 0x7E800000, 0x7EFFFFFF, 0x00FFFFFF]
    for index in range(RCP_RANDOM):
        if index % 2:
            inputs.append(generator.getrandbits(32))
        else:
            inputs.append((generator.getrandbits(1) << 31) | (generator.randint(1, 254) << 23)
                          | generator.getrandbits(23))
    lines = []
    for x in inputs:
        lines += [x, fp32.rcp(x)]
    return lines, len(inputs)


def main():
    schedule = scheduler.build()
    figures = scheduler.figures(schedule)
    if figures['margin'] < 0:
        print(f'FAIL: pass of {figures["pass_total"]} cycles exceeds {scheduler.PASS_BOUND}')
        return 1
    rom = [word.encode() for word in schedule.rom]
    trials = lane.cross_check(schedule)
    print(f'ROM of {schedule.length} words matches the op list in {trials} random passes')

    _, history = write_case('workload', workload_channels(), 1, 1, rom)
    print('workload:')
    print('\n'.join(summary(history)))

    _, history = write_case('converge', converge_channels(), 0, 2, rom)
    check_converge(history)
    print('converge:')
    print('\n'.join(summary(history)))

    channels = edge_channels()
    _, history = write_case('edge', channels, 0, 2, rom, PROBE_CURVES)
    names = check_edge(channels, history)
    print('edge:')
    print('\n'.join(summary(history)))
    for index, name in enumerate(names):
        flags = ' '.join(f'{r.passes}{"c" if r.converged else ""}{"e" if r.error else ""}'
                         f'{"s" if r.sticky else ""}' for r in (history[0][index], history[1][index]))
        print(f'  channel {index:3d}  {name:<44s} {flags}')

    for name, rewrite in REWRITES.items():
        print(write_rewrite_case(name, rewrite, rom))

    lines, count = fma_vectors()
    write_lines(CASES / 'fma' / 'fma_vectors.hex', lines, 8)
    lines, rcp_count = rcp_vectors()
    write_lines(CASES / 'fma' / 'rcp_vectors.hex', lines, 8)
    print(f'fma: {count} FMA vectors, {rcp_count} reciprocal vectors')

    print('fixed-pass step estimate, ceil(128/N) * (29 + 4 * (LEN + 4)) + 300:')
    for lanes in range(3, 7):
        cycles = (math.ceil(128 / lanes) * (scheduler.LOAD_CYCLES + 4 * (schedule.length + 4))
                  + STEP_START_DRAIN)
        print(f'  N = {lanes}: {cycles} cycles')

    return sanity.run(rom)


if __name__ == '__main__':
    sys.exit(main())
