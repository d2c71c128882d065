from dataclasses import dataclass

from model import fp32

ZERO = 96
ONE = 97
FIRST_TEMPORARY = 58
NUM_WORDS = 96

CAP_NONE = 0
CAP_DP = 1
CAP_Q = 5
CAP_ERROR = 9


def g_word(c, o):
    return 8 * c + o


def j_word(c, o):
    return 16 + 8 * c + o


def cap_word(c, n):
    return 32 + 5 * c + n


def binit_word(c, n):
    return 42 + 5 * c + n


def pressure_word(c, n):
    return 58 + 5 * c + n


def volume_word(c):
    return 68 + c


@dataclass(frozen=True)
class Op:
    """One FMA; operands are register words (int) or program values (str)."""
    dst: str
    a: object
    b: object
    c: object
    neg_prod: int = 0
    neg_add: int = 0
    gate: int = 0
    rcp: str = None
    cap: int = CAP_NONE

    def sources(self):
        return [x for x in (self.a, self.b, self.c) if isinstance(x, str)]


# Results that must land in fixed words
def pinned_words():
    pinned = {}
    for c in range(2):
        for n in range(5):
            pinned[f'c{c}.p{n}'] = pressure_word(c, n)
        pinned[f'c{c}.volume'] = volume_word(c)
    return pinned


def _circuit(c):
    ops = []

    def fma(dst, a, b, c_, neg_prod=0, neg_add=0, gate=0, rcp=None, cap=CAP_NONE):
        ops.append(Op(f'c{c}.{dst}', a, b, c_, neg_prod, neg_add, gate, rcp and f'c{c}.{rcp}', cap))

    def add(dst, a, b, **kw):
        fma(dst, a, ONE, b, **kw)

    def sub(dst, a, b, **kw):
        fma(dst, a, ONE, b, neg_add=1, **kw)

    def mul(dst, a, b, **kw):
        fma(dst, a, b, ZERO, neg_add=1, **kw)

    def v(name):
        return f'c{c}.{name}'

    g = [g_word(c, o) for o in range(8)]
    j = [j_word(c, o) for o in range(8)]
    cap = [cap_word(c, n) for n in range(5)]
    binit = [binit_word(c, n) for n in range(5)]
    gate_suction = 4 + 2 * c
    gate_discharge = 5 + 2 * c

    # OFF-DIAGONAL TERMS
    fma('g_mc_po', ONE, g[7], g[0], gate=gate_discharge)
    fma('g_lpa_po.0', ONE, g[6], ZERO, gate=gate_suction)

    # DIAGONAL
    add('d_a.0', cap[1], g[2])
    add('d_a', v('d_a.0'), g[4], rcp='r_a')
    add('d_b.0', cap[2], g[3])
    add('d_b', v('d_b.0'), g[5], rcp='r_b')
    add('d_mc.0', cap[0], g[1])
    add('d_mc', v('d_mc.0'), v('g_mc_po'), rcp='r_mc')
    add('d_lpa.0', cap[3], g[1])
    add('d_lpa.1', g[4], g[5])
    add('d_lpa.2', v('d_lpa.0'), v('d_lpa.1'))
    add('d_lpa.3', v('d_lpa.2'), v('g_lpa_po.0'))
    add('d_po.0', cap[4], g[2])
    add('d_po.1', g[3], v('g_mc_po'))
    add('d_po.2', v('d_po.0'), v('d_po.1'))
    add('d_po.3', v('d_po.2'), v('g_lpa_po.0'))

    # RIGHT-HAND SIDE
    add('b_a.0', binit[1], j[2])
    sub('b_a', v('b_a.0'), j[4])
    add('b_b.0', binit[2], j[3])
    sub('b_b', v('b_b.0'), j[5])
    fma('b_mc.0', ONE, j[7], binit[0], gate=gate_discharge)
    add('b_mc.1', j[0], j[1])
    sub('b_mc', v('b_mc.0'), v('b_mc.1'))
    add('b_lpa.0', binit[3], j[1])
    add('b_lpa.1', j[4], j[5])
    add('b_lpa.2', v('b_lpa.0'), v('b_lpa.1'))
    fma('b_lpa.3', ONE, j[6], v('b_lpa.2'), neg_prod=1, gate=gate_suction)
    add('b_po.0', binit[4], j[0])
    add('b_po.1', j[2], j[3])
    sub('b_po.2', v('b_po.0'), v('b_po.1'))
    fma('b_po.3', ONE, j[6], v('b_po.2'), gate=gate_suction)
    fma('b_po.4', ONE, j[7], v('b_po.3'), neg_prod=1, gate=gate_discharge)

    # ELIMINATION OF CALIPER A, CALIPER B, MC
    eliminated = (('a', g[4], g[2]), ('b', g[5], g[3]), ('mc', g[1], v('g_mc_po')))
    d_lpa, g_lpa_po, b_lpa = 'd_lpa.3', 'g_lpa_po.0', 'b_lpa.3'
    d_po, b_po = 'd_po.3', 'b_po.4'
    for step, (node, to_lpa, to_po) in enumerate(eliminated, start=1):
        r = v(f'r_{node}')
        b = v(f'b_{node}')
        mul(f'u_{node}', to_lpa, r)
        mul(f'w_{node}', to_po, r)
        mul(f'y_{node}', b, r)
        last = node == 'mc'
        fma(f'd_lpa.{3 + step}', v(f'u_{node}'), to_lpa, v(d_lpa), neg_prod=1,
            rcp='r_lpa' if last else None)
        fma(f'g_lpa_po.{step}', v(f'u_{node}'), to_po, v(g_lpa_po))
        fma(f'b_lpa.{3 + step}', v(f'u_{node}'), b, v(b_lpa))
        fma(f'd_po.{3 + step}', v(f'w_{node}'), to_po, v(d_po), neg_prod=1)
        fma(f'b_po.{4 + step}', v(f'w_{node}'), b, v(b_po))
        d_lpa, g_lpa_po, b_lpa = f'd_lpa.{3 + step}', f'g_lpa_po.{step}', f'b_lpa.{3 + step}'
        d_po, b_po = f'd_po.{3 + step}', f'b_po.{4 + step}'

    # ELIMINATION OF LPA
    mul('u_lpa', v(g_lpa_po), v('r_lpa'))
    mul('y_lpa', v(b_lpa), v('r_lpa'))
    fma('d_po.7', v('u_lpa'), v(g_lpa_po), v(d_po), neg_prod=1, rcp='r_po')
    fma('b_po.8', v('u_lpa'), v(b_lpa), v(b_po))

    # BACK SUBSTITUTION
    mul('p4', v('b_po.8'), v('r_po'), cap=CAP_ERROR)
    fma('p3', v('u_lpa'), v('p4'), v('y_lpa'), cap=CAP_ERROR)
    for node, n in (('a', 1), ('b', 2), ('mc', 0)):
        fma(f'p{n}.0', v(f'w_{node}'), v('p4'), v(f'y_{node}'))
        fma(f'p{n}', v(f'u_{node}'), v('p3'), v(f'p{n}.0'), cap=CAP_ERROR)

    # CHECK VALVES
    sub('dp_suction', v('p3'), v('p4'), cap=CAP_DP + 2 * c)
    fma('q_suction', v('dp_suction'), g[6], j[6], gate=gate_suction, cap=CAP_Q + 2 * c)
    sub('dp_discharge', v('p4'), v('p0'), cap=CAP_DP + 2 * c + 1)
    fma('q_discharge', v('dp_discharge'), g[7], j[7], gate=gate_discharge, cap=CAP_Q + 2 * c + 1)

    # LPA VOLUME
    sub('dv', v('p3'), 52 + c)
    fma('volume', 56 + c, v('dv'), 54 + c, cap=CAP_ERROR)
    return ops


def build():
    return _circuit(0) + _circuit(1)


def evaluate(ops, coefficients, pattern):
    """Direct evaluation in program order; returns register values and captures."""
    values = {}

    def read(x):
        if isinstance(x, str):
            return values[x]
        if x < NUM_WORDS:
            return coefficients[x]
        return fp32.ONE if x == ONE else fp32.POS_ZERO

    dp_pos = [0] * 4
    q_pos = [0] * 4
    error = 0
    for op in ops:
        b = read(op.b)
        if op.gate and not (pattern >> (op.gate - 4)) & 1:
            b = fp32.POS_ZERO
        result = fp32.fma(read(op.a), b, read(op.c), op.neg_prod, op.neg_add)
        values[op.dst] = result
        if op.rcp:
            values[op.rcp] = fp32.rcp(result)
        if CAP_DP <= op.cap < CAP_Q:
            dp_pos[op.cap - CAP_DP] = int(fp32.is_positive(result))
        elif CAP_Q <= op.cap < CAP_ERROR:
            q_pos[op.cap - CAP_Q] = int(fp32.is_positive(result))
        elif op.cap == CAP_ERROR:
            error |= int(fp32.is_nan_or_inf(result))
    return values, dp_pos, q_pos, error
