from model import fp32

# from and to node of orifice o
ORIFICES = ((0, 4), (0, 3), (4, 1), (4, 2), (1, 3), (2, 3), (3, 4), (4, 0))
COMMANDED = 6
NODES = 5
MC = 0
LPA = 3
PO = 4

# parameter words
PARAM_DP_LAM = 16
PARAM_CAP = 17
PARAM_CLPA = 23
PARAM_QS_PUMP = 25
PARAM_QS_MC = 27
PARAM_SELECT = 29

# state words
STATE_VOLUME = 10
STATE_POSITION = 12
STATE_FLAGS = 15

NUM_COEFFICIENTS = 58


def state_positions(state):
    positions = []
    for byte in range(12):
        word = state[STATE_POSITION + byte // 4]
        positions.append((word >> (8 * (byte % 4))) & 0xFF)
    return positions


def position_words(positions):
    words = [0, 0, 0]
    for byte, value in enumerate(positions):
        words[byte // 4] |= value << (8 * (byte % 4))
    return words


def command_byte(beat, index):
    return (beat >> (8 * index)) & 0xFF


def slew(previous, command, limit):
    delta = max(-limit, min(limit, command - previous))
    return previous + delta


def compliance_search(bank, curve, pressure):
    base = 16 * curve
    target = fp32.key(pressure)
    segment = 0
    for step in (8, 4, 2, 1):
        p_lo = bank[base + segment + step] & fp32.MASK
        if fp32.key(p_lo) <= target:
            segment += step
    return bank[base + segment] >> 32


def _greater_magnitude(x, y):
    return (x & 0x7FFFFFFF) > (y & 0x7FFFFFFF)


def linearize(k, position, dp_lam, p_from, p_to, check_valve):
    """Conductance, source and regime of one orifice."""
    dp0 = fp32.sub(p_from, p_to)
    if check_valve:
        forward = (dp0 >> 31) == 0 and _greater_magnitude(dp0, dp_lam)
        turbulent = fp32.is_nan(dp0) or forward
    else:
        turbulent = position != 0 and (fp32.is_nan(dp0) or _greater_magnitude(dp0, dp_lam))
    s = (dp0 if turbulent else dp_lam) & 0x7FFFFFFF
    r = fp32.rsqrt(s)
    ka = k if check_valve else fp32.mul(k, fp32.from_int(position))
    g = fp32.mul(ka, r)
    if turbulent:
        g = fp32.mul(g, fp32.HALF)
    j = fp32.mul(g, dp0) if turbulent else fp32.POS_ZERO
    if not check_valve and position == 0:
        return fp32.POS_ZERO, fp32.POS_ZERO, False
    return g, j, turbulent


def new_positions(state, params, beat):
    limit = (params[PARAM_SELECT] >> 16) & 0xFF
    previous = state_positions(state)
    return [slew(previous[i], command_byte(beat, i), limit) for i in range(12)]


def front_end(state, params, beat, compliance):
    """Coefficient words 0..57 of the lane and the new valve positions."""
    positions = new_positions(state, params, beat)
    dp_lam = params[PARAM_DP_LAM]
    coefficients = [0] * NUM_COEFFICIENTS
    for c in range(2):
        pn = state[5 * c:5 * c + 5]

        # ORIFICES
        for o, (node_from, node_to) in enumerate(ORIFICES):
            check_valve = o >= COMMANDED
            position = 0 if check_valve else positions[6 * c + o]
            g, j, _ = linearize(params[8 * c + o], position, dp_lam,
                                pn[node_from], pn[node_to], check_valve)
            coefficients[8 * c + o] = g
            coefficients[16 + 8 * c + o] = j

        # NODE CAPACITANCES
        caps = [0] * NODES
        caps[MC] = params[PARAM_CAP + 3 * c]
        caps[LPA] = params[PARAM_CAP + 3 * c + 1]
        caps[PO] = params[PARAM_CAP + 3 * c + 2]
        for n in (1, 2):
            wheel = 2 * c + n - 1
            curve = (params[PARAM_SELECT] >> (4 * wheel)) & 0xF
            caps[n] = compliance_search(compliance[wheel], curve, pn[n])

        # NODE TERMS
        code_pump = command_byte(beat, 12 + c)
        code_mc = command_byte(beat, 14 + c)
        if code_mc >= 128:
            code_mc -= 256
        q_pump = fp32.mul(params[PARAM_QS_PUMP + c], fp32.from_int(code_pump))
        q_mc = fp32.mul(params[PARAM_QS_MC + c], fp32.from_int(code_mc))
        for n in range(NODES):
            stored = fp32.mul(caps[n], pn[n])
            if n == MC:
                binit = fp32.add(stored, q_mc)
            elif n == LPA:
                binit = fp32.sub(stored, q_pump)
            elif n == PO:
                binit = fp32.add(stored, q_pump)
            else:
                binit = fp32.add(stored, fp32.POS_ZERO)
            coefficients[32 + 5 * c + n] = caps[n]
            coefficients[42 + 5 * c + n] = binit

        coefficients[52 + c] = pn[LPA]
        coefficients[54 + c] = state[STATE_VOLUME + c]
        coefficients[56 + c] = params[PARAM_CLPA + c]
    return coefficients, positions
