from dataclasses import dataclass

from model import frontend
from model import schedule as scheduler
from model.lane import Lane

CHANNELS = 128
MAX_PASSES = 4
STICKY = 1 << 4
NOT_CONVERGED = 1 << 5
PASSES_SHIFT = 6


@dataclass
class ChannelResult:
    channel: int
    passes: int
    converged: int
    error: int
    sticky: int
    pressures: list
    patterns: list


def record_beats(channel, step, passes, converged, error, sticky, pressures):
    header = (channel | (passes << 8) | (converged << 11) | (error << 12) | (sticky << 13)
              | ((step & 0xFFFF) << 16))
    words = [header] + pressures + [0]
    return [sum(words[4 * beat + i] << (32 * i) for i in range(4)) for beat in range(3)]


class Tile:
    """Step model of the tile: images of the banks and the step sequence."""

    def __init__(self, params, state, compliance, rom=None):
        if rom is None:
            rom = [word.encode() for word in scheduler.build().rom]
        self.lane = Lane(rom)
        self.params = [list(words) for words in params]
        self.state = [list(words) for words in state]
        self.compliance = [list(words) for words in compliance]
        self.step_count = 0
        self.nonconverged_count = 0
        self.error_count = 0

    def solve_channel(self, channel, beat, fixed_pass):
        state = self.state[channel]
        coefficients, positions = frontend.front_end(state, self.params[channel], beat,
                                                     self.compliance)
        pattern = state[frontend.STATE_FLAGS] & 0xF
        patterns = [pattern]
        passes = 0
        while True:
            passes += 1
            result = self.lane.run(coefficients, pattern)
            if result.error:
                converged = 0
                break
            next_pattern = result.next_pattern(pattern)
            converged = int(next_pattern == pattern)
            pattern = next_pattern
            patterns.append(pattern)
            if passes == MAX_PASSES or (converged and not fixed_pass):
                break

        pressures = [result.pressure(c, n) for c in range(2) for n in range(5)]
        old_flags = state[frontend.STATE_FLAGS]
        if result.error:
            state[frontend.STATE_FLAGS] = old_flags | STICKY
        else:
            state[0:10] = pressures
            state[10] = result.volume(0)
            state[11] = result.volume(1)
            state[12:15] = frontend.position_words(positions)
            state[15] = (pattern | (old_flags & STICKY) | ((1 - converged) * NOT_CONVERGED)
                         | (passes << PASSES_SHIFT))
        sticky = int(bool(state[frontend.STATE_FLAGS] & STICKY))
        return ChannelResult(channel, passes, converged, result.error, sticky, pressures, patterns)

    def step(self, beats, fixed_pass):
        """One step; returns the channel results and the record beats in channel order."""
        results = []
        records = []
        for channel in range(CHANNELS):
            result = self.solve_channel(channel, beats[channel], fixed_pass)
            results.append(result)
            records.append(record_beats(channel, self.step_count, result.passes,
                                        result.converged, result.error, result.sticky,
                                        result.pressures))
        self.nonconverged_count = sum(1 for r in results if not r.converged and not r.error)
        self.error_count = sum(1 for r in results if r.error)
        self.step_count += 1
        return results, records
