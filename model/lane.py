import random
import sys
from dataclasses import dataclass

from model import fp32
from model import program
from model import schedule as scheduler

CONSTANTS = {program.ZERO: fp32.POS_ZERO, program.ONE: fp32.ONE}


@dataclass
class PassResult:
    registers: list
    dp_pos: list
    q_pos: list
    error: int

    def pressure(self, c, n):
        return self.registers[program.pressure_word(c, n)]

    def volume(self, c):
        return self.registers[program.volume_word(c)]

    def next_pattern(self, pattern):
        """Check-valve evaluator."""
        result = 0
        for k in range(4):
            is_open = (pattern >> k) & 1
            keep = self.q_pos[k] if is_open else self.dp_pos[k]
            result |= keep << k
        return result


class Lane:
    """Executes the microcode ROM word by word, as the lane does."""

    def __init__(self, rom_words):
        self.rom = [scheduler.decode(value) for value in rom_words]

    def run(self, coefficients, pattern):
        registers = list(coefficients) + [0] * (program.NUM_WORDS - len(coefficients))
        pending = {}
        dp_pos = [0] * 4
        q_pos = [0] * 4
        error = 0

        def read(address):
            if address < program.NUM_WORDS:
                return registers[address]
            return CONSTANTS.get(address, fp32.POS_ZERO)

        for cycle, word in enumerate(self.rom):
            # WRITE-BACK
            for address, value, cap in pending.pop(cycle, ()):
                registers[address] = value
                if program.CAP_DP <= cap < program.CAP_Q:
                    dp_pos[cap - program.CAP_DP] = int(fp32.is_positive(value))
                elif program.CAP_Q <= cap < program.CAP_ERROR:
                    q_pos[cap - program.CAP_Q] = int(fp32.is_positive(value))
                elif cap == program.CAP_ERROR:
                    error |= int(fp32.is_nan_or_inf(value))

            # ISSUE
            if word.fma:
                b = read(word.src_b)
                if word.gate and not (pattern >> (word.gate - 4)) & 1:
                    b = fp32.POS_ZERO
                result = fp32.fma(read(word.src_a), b, read(word.src_c), word.neg_prod, word.neg_add)
                pending.setdefault(cycle + scheduler.FMA_LATENCY, []).append((word.dst, result, word.cap))
                if word.rcp:
                    pending.setdefault(cycle + scheduler.RCP_LATENCY, []).append(
                        (word.rcp_dst, fp32.rcp(result), 0))
            if word.last:
                break
        if pending:
            raise RuntimeError('writes pending after the last word')
        return PassResult(registers, dp_pos, q_pos, error)


def _random_coefficients(generator):
    coefficients = []
    for word in range(58):
        signed = 16 <= word < 32 or 42 <= word < 56
        low = -10.0 if signed else 0.01
        coefficients.append(fp32.from_float(generator.uniform(low, 10.0)))
    return coefficients


def cross_check(schedule, trials=200, seed=3):
    """The ROM against a direct evaluation of the op list."""
    lane = Lane([word.encode() for word in schedule.rom])
    pinned = program.pinned_words()
    generator = random.Random(seed)
    for trial in range(trials):
        coefficients = _random_coefficients(generator)
        if trial % 10 == 0:
            coefficients[generator.randrange(58)] = fp32.QNAN
        pattern = generator.randrange(16)
        values, dp_pos, q_pos, error = program.evaluate(schedule.ops, coefficients, pattern)
        result = lane.run(coefficients, pattern)
        for value, word in pinned.items():
            if values[value] != result.registers[word]:
                raise AssertionError(f'trial {trial}: {value} differs')
        if (dp_pos, q_pos, error) != (result.dp_pos, result.q_pos, result.error):
            raise AssertionError(f'trial {trial}: captures differ')
    return trials


def main():
    schedule = scheduler.build()
    trials = cross_check(schedule)
    print(f'ROM matches the op list in {trials} random passes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
