from dataclasses import dataclass, field

from model import fp32

SEGMENT_START = (0.0, 2.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0,
                 55.0, 70.0, 90.0, 110.0, 135.0, 160.0, 190.0, 220.0)
CURVE_STIFFNESS = (60.0, 45.0, 30.0, 20.0)
CURVES = len(CURVE_STIFFNESS)


class Raw(int):
    """A binary32 encoding given as bits rather than as a number."""


def bits(value):
    if isinstance(value, Raw):
        return int(value)
    return fp32.from_float(float(value))


@dataclass
class Commands:
    valves: list = field(default_factory=lambda: [0] * 12)
    pump: list = field(default_factory=lambda: [0, 0])
    pedal: list = field(default_factory=lambda: [0, 0])

    def beat(self):
        codes = list(self.valves) + list(self.pump) + [p & 0xFF for p in self.pedal]
        return sum(code << (8 * i) for i, code in enumerate(codes))


@dataclass
class Channel:
    """Parameters, initial state and commands of one channel, in bar, mm3 and steps."""
    k: list = field(default_factory=lambda: ([1.2e-3] * 6 + [0.3] * 2) * 2)
    dp_lam: object = 1.0
    caps: list = field(default_factory=lambda: [5.0, 200.0, 0.5] * 2)
    clpa: list = field(default_factory=lambda: [200.0, 200.0])
    qs_pump: list = field(default_factory=lambda: [4e-4, 4e-4])
    qs_mc: list = field(default_factory=lambda: [0.02, 0.02])
    curves: list = field(default_factory=lambda: [0, 1, 0, 1])
    slew: int = 40
    pressures: list = field(default_factory=lambda: [0.0] * 10)
    volumes: list = field(default_factory=lambda: [0.0, 0.0])
    positions: list = field(default_factory=lambda: [0] * 12)
    pattern: int = 0
    commands: list = field(default_factory=list)

    def params(self):
        words = [bits(value) for value in self.k]
        words.append(bits(self.dp_lam))
        words += [bits(value) for value in self.caps]
        words += [bits(value) for value in self.clpa]
        words += [bits(value) for value in self.qs_pump]
        words += [bits(value) for value in self.qs_mc]
        select = sum(curve << (4 * wheel) for wheel, curve in enumerate(self.curves))
        words.append(select | (self.slew << 16))
        return words + [0, 0]

    def state(self):
        words = [bits(value) for value in self.pressures]
        words += [bits(value) for value in self.volumes]
        for index in range(3):
            words.append(sum(self.positions[4 * index + i] << (8 * i) for i in range(4)))
        words.append(self.pattern)
        return words


def compliance_image(curves_loaded):
    """Four wheels of 16 curves; curves past curves_loaded are left at zero."""
    image = []
    for wheel in range(4):
        bank = [0] * 256
        for curve in range(curves_loaded):
            starts = list(SEGMENT_START)
            if curve == 3:
                # segment 0 holds the negative pressures, -0 included
                starts[1] = 0.0
            for segment in range(16):
                middle = starts[segment] + 0.5 * ((starts[segment + 1] if segment < 15
                                                   else starts[segment] + 30.0) - starts[segment])
                stiffness = CURVE_STIFFNESS[curve] * (1.0 + 0.05 * wheel)
                cap = stiffness / (1.0 + middle / 25.0)
                bank[16 * curve + segment] = (bits(cap) << 32) | bits(starts[segment])
        image.append(bank)
    return image


def physical(generator, steps):
    """A random channel in an ordinary braking situation."""
    uniform = generator.uniform
    channel = Channel()
    channel.k = []
    for _ in range(2):
        channel.k += [uniform(1.0e-3, 1.6e-3), uniform(3e-4, 6e-4),
                      uniform(1.0e-3, 1.6e-3), uniform(1.0e-3, 1.6e-3),
                      uniform(5e-4, 9e-4), uniform(5e-4, 9e-4),
                      uniform(0.2, 0.5), uniform(0.2, 0.5)]
    channel.dp_lam = uniform(0.5, 2.0)
    channel.caps = []
    for c in range(2):
        channel.caps += [uniform(3.0, 8.0), uniform(100.0, 300.0), uniform(0.3, 1.0)]
    channel.clpa = [channel.caps[1], channel.caps[4]]
    channel.qs_pump = [uniform(2e-4, 6e-4) for _ in range(2)]
    channel.qs_mc = [uniform(0.01, 0.03) for _ in range(2)]
    channel.curves = [generator.randrange(CURVES) for _ in range(4)]
    channel.slew = generator.randint(5, 60)

    channel.pressures = []
    channel.volumes = []
    for c in range(2):
        mc = uniform(0.0, 160.0)
        calipers = [uniform(0.0, mc + 10.0) for _ in range(2)]
        lpa = uniform(0.0, 4.0)
        po = max(0.0, mc + uniform(-4.0, 4.0))
        channel.pressures += [mc] + calipers + [lpa, po]
        channel.volumes.append(channel.clpa[c] * lpa)
    channel.positions = _valve_codes(generator)
    channel.pattern = generator.randrange(16)
    channel.commands = []
    for _ in range(steps):
        command = Commands(valves=_valve_codes(generator))
        command.pump = [generator.choice((0, 0, generator.randint(50, 255))) for _ in range(2)]
        command.pedal = [generator.randint(-30, 127) for _ in range(2)]
        channel.commands.append(command)
    return channel


def _valve_codes(generator):
    codes = []
    for _ in range(2):
        switching = generator.choice((255, 255, 0, generator.randrange(256)))
        high_pressure = generator.choice((0, 0, 255, generator.randrange(256)))
        inlets = [generator.choice((255, 0, generator.randrange(256))) for _ in range(2)]
        outlets = [generator.choice((0, 0, 255, generator.randrange(256))) for _ in range(2)]
        codes += [switching, high_pressure] + inlets + outlets
    return codes
