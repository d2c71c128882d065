import sys
from dataclasses import dataclass

from model import program

FMA_LATENCY = 7
RCP_LATENCY = 23
RCP_BUSY = RCP_LATENCY - FMA_LATENCY
LOAD_CYCLES = 29
SEQUENCER_OVERHEAD = 4
PASS_BOUND = 256
ROM_DEPTH = 256
TEMPORARIES = range(program.FIRST_TEMPORARY, program.NUM_WORDS)


@dataclass
class Word:
    last: int = 0
    fma: int = 0
    dst: int = 0
    src_a: int = 0
    src_b: int = 0
    src_c: int = 0
    neg_prod: int = 0
    neg_add: int = 0
    gate: int = 0
    rcp: int = 0
    rcp_dst: int = 0
    cap: int = 0

    def encode(self):
        return ((self.last << 46) | (self.fma << 45) | (self.dst << 38) | (self.src_a << 31)
                | (self.src_b << 24) | (self.src_c << 17) | (self.neg_prod << 16)
                | (self.neg_add << 15) | (self.gate << 12) | (self.rcp << 11)
                | (self.rcp_dst << 4) | self.cap)


def decode(value):
    return Word(
        last=(value >> 46) & 1, fma=(value >> 45) & 1, dst=(value >> 38) & 0x7F,
        src_a=(value >> 31) & 0x7F, src_b=(value >> 24) & 0x7F, src_c=(value >> 17) & 0x7F,
        neg_prod=(value >> 16) & 1, neg_add=(value >> 15) & 1, gate=(value >> 12) & 7,
        rcp=(value >> 11) & 1, rcp_dst=(value >> 4) & 0x7F, cap=value & 0xF)


@dataclass
class Schedule:
    ops: list
    issue: dict        # op index -> issue cycle
    ready: dict        # value -> first cycle at which it can be read
    last_read: dict    # value -> issue cycle of its last reader
    length: int
    words: dict = None  # value -> register word
    rom: list = None


def _producers(ops):
    producers = {}
    for index, op in enumerate(ops):
        producers[op.dst] = (index, FMA_LATENCY)
        if op.rcp:
            producers[op.rcp] = (index, RCP_LATENCY)
    return producers


def _heights(ops, producers):
    """Cycles from issuing an op until the last write that depends on it."""
    consumers = {index: [] for index in range(len(ops))}
    for index, op in enumerate(ops):
        for value in op.sources():
            source, latency = producers[value]
            consumers[source].append((index, latency))
    heights = {}
    for index in reversed(range(len(ops))):
        height = RCP_LATENCY if ops[index].rcp else FMA_LATENCY
        for consumer, latency in consumers[index]:
            height = max(height, latency + heights[consumer])
        heights[index] = height
    return heights


def list_schedule(ops, priority):
    producers = _producers(ops)
    issue = {}
    ready = {}
    slots = set()
    last_rcp = -RCP_BUSY
    pending = set(range(len(ops)))
    cycle = 0
    while pending:
        best = None
        for index in pending:
            op = ops[index]
            if any(value not in ready or ready[value] > cycle for value in op.sources()):
                continue
            if cycle + FMA_LATENCY in slots:
                continue
            if op.rcp and (cycle < last_rcp + RCP_BUSY or cycle + RCP_LATENCY in slots):
                continue
            if best is None or priority[index] > priority[best]:
                best = index
        if best is not None:
            op = ops[best]
            issue[best] = cycle
            slots.add(cycle + FMA_LATENCY)
            ready[op.dst] = cycle + FMA_LATENCY
            if op.rcp:
                slots.add(cycle + RCP_LATENCY)
                ready[op.rcp] = cycle + RCP_LATENCY
                last_rcp = cycle
            pending.discard(best)
        cycle += 1

    last_read = {}
    for index, op in enumerate(ops):
        for value in op.sources():
            last_read[value] = max(last_read.get(value, 0), issue[index])
    length = max(slots) + 1
    return Schedule(ops, issue, ready, last_read, length)


def allocate(schedule):
    """Interval allocation of values to words 58..95; None if it does not fit."""
    pinned = program.pinned_words()
    pinned_slot = {word: schedule.ready[value] for value, word in pinned.items()}
    intervals = []
    for value, start in schedule.ready.items():
        end = max(start, schedule.last_read.get(value, start))
        intervals.append((start, end, value))
    intervals.sort()

    busy_until = {word: -1 for word in TEMPORARIES}
    words = {}
    for start, end, value in intervals:
        if value in pinned:
            word = pinned[value]
            if busy_until[word] >= start:
                return None
            words[value] = word
            busy_until[word] = schedule.length
            continue
        choice = None
        for word in TEMPORARIES:
            if busy_until[word] >= start:
                continue
            if word in pinned_slot and end >= pinned_slot[word]:
                continue
            # pinned words first, then the word that has been free the shortest time
            rank = (word in pinned_slot, busy_until[word])
            if choice is None or rank > choice[0]:
                choice = (rank, word)
        if choice is None:
            return None
        words[value] = choice[1]
        busy_until[choice[1]] = end
    return words


def peak_live(schedule):
    live = [0] * (schedule.length + 1)
    pinned = program.pinned_words()
    for value, start in schedule.ready.items():
        end = schedule.length if value in pinned else max(start, schedule.last_read.get(value, start))
        for slot in range(start, end + 1):
            live[slot] += 1
    return max(live)


def assemble(schedule):
    def address(operand):
        if isinstance(operand, str):
            return schedule.words[operand]
        return operand

    rom = [Word() for _ in range(schedule.length)]
    for index, op in enumerate(schedule.ops):
        word = rom[schedule.issue[index]]
        word.fma = 1
        word.dst = schedule.words[op.dst]
        word.src_a = address(op.a)
        word.src_b = address(op.b)
        word.src_c = address(op.c)
        word.neg_prod = op.neg_prod
        word.neg_add = op.neg_add
        word.gate = op.gate
        word.cap = op.cap
        if op.rcp:
            word.rcp = 1
            word.rcp_dst = schedule.words[op.rcp]
    rom[-1].last = 1
    return rom


def check(rom):
    """Timing rules of the microcode on the assembled words."""
    slots = set()
    last_rcp = None
    final = None
    for cycle, word in enumerate(rom):
        if word.last:
            final = cycle
            break
        if not word.fma:
            continue
        writes = [(cycle + FMA_LATENCY, word.dst)]
        if word.rcp:
            if last_rcp is not None and cycle < last_rcp + RCP_BUSY:
                raise ValueError(f'reciprocal overlap at cycle {cycle}')
            last_rcp = cycle
            writes.append((cycle + RCP_LATENCY, word.rcp_dst))
        for slot, destination in writes:
            if slot in slots:
                raise ValueError(f'write slot {slot} used twice')
            if destination not in TEMPORARIES:
                raise ValueError(f'cycle {cycle} writes coefficient word {destination}')
            slots.add(slot)
    if final is None:
        raise ValueError('no last word')
    if max(slots) > final:
        raise ValueError('a write lands after the last word')
    if final >= ROM_DEPTH:
        raise ValueError('program longer than the ROM')


def build():
    ops = program.build()
    heights = _heights(ops, _producers(ops))
    priority = {index: (heights[index], -index) for index in heights}
    schedule = list_schedule(ops, priority)
    schedule.words = allocate(schedule)
    if schedule.words is None:
        raise RuntimeError('the schedule does not fit the register file')
    schedule.rom = assemble(schedule)
    check(schedule.rom)
    return schedule


def figures(schedule):
    ops = schedule.ops
    reciprocals = sum(1 for op in ops if op.rcp)
    used = sorted(set(schedule.words.values()))
    total = schedule.length + LOAD_CYCLES + SEQUENCER_OVERHEAD
    return {
        'pass_length': schedule.length,
        'fma_words': len(ops),
        'nop_words': schedule.length - len(ops),
        'reciprocals': reciprocals,
        'reciprocal_busy': reciprocals * RCP_BUSY,
        'reciprocal_occupancy': reciprocals * RCP_BUSY / schedule.length,
        'write_slots': len(ops) + reciprocals,
        'words_used': len(used),
        'words_available': len(TEMPORARIES),
        'peak_live': peak_live(schedule),
        'pass_total': total,
        'margin': PASS_BOUND - total,
    }


def operand_text(address):
    if address == program.ZERO:
        return '+0'
    if address == program.ONE:
        return '+1'
    return f'r{address}'


def listing(schedule):
    names = {}
    for index, op in enumerate(schedule.ops):
        names[schedule.issue[index]] = op
    lines = []
    for cycle, word in enumerate(schedule.rom):
        if not word.fma:
            lines.append(f'{cycle:3d}  {"last" if word.last else "nop"}')
            continue
        op = names[cycle]
        sign_p = '-' if word.neg_prod else ''
        sign_c = '-' if word.neg_add else '+'
        text = (f'{cycle:3d}  r{word.dst:<3d}= {sign_p}{operand_text(word.src_a)} * '
                f'{operand_text(word.src_b)} {sign_c} {operand_text(word.src_c)}')
        extra = []
        if word.gate:
            extra.append(f'gate cv{word.gate - 4}')
        if word.rcp:
            extra.append(f'rcp r{word.rcp_dst}')
        if word.cap:
            extra.append(f'cap {word.cap}')
        lines.append(f'{text:<40s}{", ".join(extra):<22s}{op.dst}')
    return lines


def main():
    schedule = build()
    for line in listing(schedule):
        print(line)
    values = figures(schedule)
    print()
    print(f'pass length          {values["pass_length"]} cycles '
          f'({values["fma_words"]} FMA words, {values["nop_words"]} empty)')
    print(f'reciprocals          {values["reciprocals"]}, busy {values["reciprocal_busy"]} cycles, '
          f'{100 * values["reciprocal_occupancy"]:.0f}% of the pass')
    print(f'write slots          {values["write_slots"]} of {values["pass_length"]}')
    print(f'temporary words      {values["words_used"]} of {values["words_available"]} used, '
          f'peak {values["peak_live"]} live')
    print(f'load + pass + overhead {LOAD_CYCLES} + {values["pass_length"]} + {SEQUENCER_OVERHEAD} '
          f'= {values["pass_total"]} of {PASS_BOUND}, margin {values["margin"]}')
    if values['margin'] < 0:
        print('FAIL: pass exceeds the 256-cycle bound')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
