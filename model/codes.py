# SIGNAL TYPES
CA, NAVIC, L5, E5A = 0, 1, 2, 3
CODE_LENGTH = {CA: 1023, NAVIC: 10230, L5: 10230, E5A: 10230}
SECONDARY_LENGTH = {CA: 1, NAVIC: 1800, L5: 20, E5A: 100}
XA_RESET = 8190

# Neuman-Hofman code of the L5 pilot, chip 0 first
NH20 = [0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0]

# WINDOW
BLOCK = 20
WINDOW = 48
READY_FILL = WINDOW + BLOCK
APPEND_LIMIT = 88
BUFFER = APPEND_LIMIT + BLOCK
SLEW_STEPS = (20, 16, 8, 4, 2, 1)
OVERLAY_STEPS = (4, 2, 1)


def bits_of(value, width):
    return [(value >> i) & 1 for i in range(width)]


def value_of(bits):
    v = 0
    for i, b in enumerate(bits):
        v |= (b & 1) << i
    return v


def reverse(value, width):
    return value_of(bits_of(value, width)[::-1])


def parity(bits):
    p = 0
    for b in bits:
        p ^= b
    return p


def pair_parity(bits):
    # bit 1 of the integer sum, the carry into the upper plane of a sum in Z4
    return (sum(bits) >> 1) & 1


# REGISTERS
# Every register is kept least significant bit first: bit i holds the chip that the register
# shows i steps from now, and a step shifts right and puts the feedback in the top bit.
# A term x^b of an ICD polynomial is the tap on stage b, which shows its chip length - b steps on.
def stage_taps(stages, length):
    return tuple(sorted(length - b for b in stages))


def galileo_taps(poly):
    # Galileo lists its polynomials in octal, bit b for x^b
    return stage_taps([b for b in range(1, 15) if (poly >> b) & 1], 14)


CA_G1_TAPS = stage_taps((3, 10), 10)
CA_G2_TAPS = stage_taps((2, 3, 6, 8, 9, 10), 10)
L5_XA_TAPS = stage_taps((9, 10, 12, 13), 13)
L5_XB_TAPS = stage_taps((1, 3, 4, 6, 7, 8, 12, 13), 13)
E5A_X1_POLY = 0o40503
E5A_X2_POLY = 0o50661
E5A_X1_TAPS = galileo_taps(E5A_X1_POLY)
E5A_X2_TAPS = galileo_taps(E5A_X2_POLY)

# The NavIC planes hold a sequence over Z4 (lower plane plus twice the upper plane). The lower
# plane's seven taps also feed the upper plane through their carry, and the cross taps feed it
# directly, as the taps with coefficient 2 or 3 of the recurrence over Z4.
NAVIC_TAPS = (0, 5, 10, 20, 40, 45, 50)
NAVIC_CROSS = (0, 15, 25, 30, 35, 40)
OVERLAY_TAPS = (0, 1, 2, 5)
OVERLAY_CROSS = (0, 2, 3, 6)


def extend(bits, taps, count):
    seq = list(bits)
    for n in range(count):
        seq.append(parity([seq[n + t] for t in taps]))
    return seq


def extend_z4(low, high, taps, cross, count):
    a = list(low)
    b = list(high)
    k = len(low)
    for n in range(count):
        tap_bits = [a[n + t] for t in taps]
        a.append(parity(tap_bits))
        b.append(pair_parity(tap_bits) ^ parity([a[n + t] for t in cross]) ^ parity([b[n + t] for t in taps]))
    return a, b


# HOST FIELDS
def start_fields(sig_type, cfg_start):
    row5 = cfg_start & ((1 << 64) - 1)
    row6 = (cfg_start >> 64) & ((1 << 64) - 1)
    row7 = (cfg_start >> 128) & ((1 << 64) - 1)
    if sig_type == CA:
        return {"g2": row5 & 0x3FF}
    if sig_type == NAVIC:
        return {"r0": row5 & ((1 << 55) - 1), "r1": row6 & ((1 << 55) - 1), "c": row7 & 0x1F,
                "o0": (row7 >> 5) & 0x3FF, "o1": (row7 >> 15) & 0x3FF}
    if sig_type == L5:
        return {"xb": row5 & 0x1FFF}
    return {"x2": row5 & 0x3FFF, "cs100": (cfg_start >> 64) & ((1 << 100) - 1)}


def pack_start(sig_type, **f):
    if sig_type == CA:
        return f["g2"] & 0x3FF
    if sig_type == NAVIC:
        row7 = (f["c"] & 0x1F) | ((f["o0"] & 0x3FF) << 5) | ((f["o1"] & 0x3FF) << 15)
        return f["r0"] | (f["r1"] << 64) | (row7 << 128)
    if sig_type == L5:
        return f["xb"] & 0x1FFF
    return (f["x2"] & 0x3FFF) | (f["cs100"] << 64)


# The register values are written as the ICDs give them. The C/A G2 state, the NavIC registers and
# the E5a X2 start list the first chip in the most significant bit, and the L5 XB state in the least
# significant bit. CS100 is not a register value and is held with chip s in bit s.
def start_registers(sig_type, cfg_start):
    f = start_fields(sig_type, cfg_start)
    if sig_type == CA:
        return {"g1": [1] * 10, "g2": bits_of(reverse(f["g2"], 10), 10)}
    if sig_type == NAVIC:
        c = bits_of(reverse(f["c"], 5), 5)
        return {"a": bits_of(reverse(f["r0"], 55), 55), "b": bits_of(reverse(f["r1"], 55), 55), "c": c}
    if sig_type == L5:
        return {"xa": [1] * 13, "xb": bits_of(f["xb"], 13)}
    return {"x1": [1] * 14, "x2": bits_of(reverse(f["x2"], 14), 14)}


def overlay_start(cfg_start):
    f = start_fields(NAVIC, cfg_start)
    return bits_of(reverse(f["o0"], 10), 10), bits_of(reverse(f["o1"], 10), 10)


# CODES
def primary_code(sig_type, cfg_start):
    length = CODE_LENGTH[sig_type]
    r = start_registers(sig_type, cfg_start)
    if sig_type == CA:
        g1 = extend(r["g1"], CA_G1_TAPS, length)
        g2 = extend(r["g2"], CA_G2_TAPS, length)
        return [g1[i] ^ g2[i] for i in range(length)]
    if sig_type == NAVIC:
        _, b = extend_z4(r["a"], r["b"], NAVIC_TAPS, NAVIC_CROSS, length)
        return [b[i] ^ r["c"][i % 5] for i in range(length)]
    if sig_type == L5:
        xa = extend(r["xa"], L5_XA_TAPS, XA_RESET)[:XA_RESET]
        xa = (xa + xa)[:length]
        xb = extend(r["xb"], L5_XB_TAPS, length)
        return [xa[i] ^ xb[i] for i in range(length)]
    return galileo_code(E5A_X1_POLY, E5A_X2_POLY, start_fields(E5A, cfg_start)["x2"], length)


def galileo_code(poly1, poly2, start2, length):
    # register 1 starts with all ones, register 2 with the start value, first chip in its top bit
    x1 = extend([1] * 14, galileo_taps(poly1), length)
    x2 = extend(bits_of(reverse(start2, 14), 14), galileo_taps(poly2), length)
    return [x1[i] ^ x2[i] for i in range(length)]


def secondary_code(sig_type, cfg_start):
    if sig_type == CA:
        return [0]
    if sig_type == NAVIC:
        u, v = overlay_start(cfg_start)
        _, ov = extend_z4(u, v, OVERLAY_TAPS, OVERLAY_CROSS, 1800)
        return ov[:1800]
    if sig_type == L5:
        return list(NH20)
    return bits_of(start_fields(E5A, cfg_start)["cs100"], 100)


# STATE AT A POSITION
# L5 and E5a registers hold the chips they will show, restarts included, so a state read near
# the XA restart or the code epoch already carries the restarted chips.
def register_streams(sig_type, cfg_start):
    length = CODE_LENGTH[sig_type]
    r = start_registers(sig_type, cfg_start)
    if sig_type == L5:
        xa = extend(r["xa"], L5_XA_TAPS, XA_RESET)[:XA_RESET]
        return (xa + xa)[:length], extend(r["xb"], L5_XB_TAPS, length)[:length]
    if sig_type == E5A:
        return extend(r["x1"], E5A_X1_TAPS, length)[:length], extend(r["x2"], E5A_X2_TAPS, length)[:length]
    return None


def state_at(sig_type, cfg_start, chip, streams=None):
    r = start_registers(sig_type, cfg_start)
    if sig_type == CA:
        g1 = extend(r["g1"], CA_G1_TAPS, chip)[chip:chip + 10]
        g2 = extend(r["g2"], CA_G2_TAPS, chip)[chip:chip + 10]
        return value_of(g1) | (value_of(g2) << 10)
    if sig_type == NAVIC:
        a, b = extend_z4(r["a"], r["b"], NAVIC_TAPS, NAVIC_CROSS, chip)
        c = [r["c"][(chip + i) % 5] for i in range(5)]
        return value_of(a[chip:chip + 55]) | (value_of(b[chip:chip + 55]) << 55) | (value_of(c) << 110)
    length = CODE_LENGTH[sig_type]
    first, second = streams or register_streams(sig_type, cfg_start)
    width = 13 if sig_type == L5 else 14
    low = [first[(chip + i) % length] for i in range(width)]
    high = [second[(chip + i) % length] for i in range(width)]
    return value_of(low) | (value_of(high) << 14)


def overlay_at(cfg_start, index):
    u, v = overlay_start(cfg_start)
    a, b = extend_z4(u, v, OVERLAY_TAPS, OVERLAY_CROSS, index)
    return value_of(a[index:index + 10]) | (value_of(b[index:index + 10]) << 10)


# WINDOW BEHAVIOUR
class CodeGen:
    """Cycle model of code_gen at its ports, with chips taken from the whole codes."""

    def __init__(self):
        self.sig_type = CA
        self.cfg_start = 0
        self.mode = "idle"
        self.chip = 0
        self.sec = 0
        self.buf = []
        self.blk = []
        self.target_chip = 0
        self.target_sec = 0
        self._codes = None
        self._streams = None

    def configure(self, sig_type, cfg_start):
        self.sig_type = sig_type
        self.cfg_start = cfg_start
        self._codes = (primary_code(sig_type, cfg_start), secondary_code(sig_type, cfg_start))
        self._streams = register_streams(sig_type, cfg_start)

    def _chips(self, chip, sec, count):
        primary, secondary = self._codes
        length = CODE_LENGTH[self.sig_type]
        out = []
        for _ in range(count):
            out.append(primary[chip] ^ secondary[sec])
            chip += 1
            if chip == length:
                chip = 0
                sec = (sec + 1) % SECONDARY_LENGTH[self.sig_type]
        return out, chip, sec

    def outputs(self, with_position=False):
        ready = self.mode == "run" and len(self.buf) >= READY_FILL
        window = value_of((self.buf + [0] * WINDOW)[:WINDOW])
        done = self.mode == "slew" and self.chip == self.target_chip and self.sec == self.target_sec
        out = {"win_ready": int(ready), "win_chips": window, "slew_done": int(done)}
        if with_position or done:
            out.update(self.position())
        return out

    def position(self):
        return {"pos_state": state_at(self.sig_type, self.cfg_start, self.chip, self._streams),
                "pos_chip": self.chip, "pos_sec": self.sec,
                "pos_ovl": overlay_at(self.cfg_start, self.sec) if self.sig_type == NAVIC else 0}

    def clock(self, load=0, load_from_start=0, load_chip=0, load_sec=0, slew=0, slew_chip=0, slew_sec=0,
              advance_en=0, advance=0):
        out = self.outputs()
        if load:
            self.buf = []
            if load_from_start:
                self.chip, self.sec, self.mode = 0, 0, "idle"
            else:
                first, chip, sec = self._chips(load_chip, load_sec, BLOCK)
                self.blk, self.chip, self.sec = self._chips(chip, sec, BLOCK)[0], chip, sec
                self.buf = first
                self.mode = "run"
            if slew:
                self._capture(slew_chip, slew_sec)
            return out
        if slew:
            self.buf = []
            self._capture(slew_chip, slew_sec)
            return out
        if self.mode == "slew":
            if out["slew_done"]:
                self.mode = "idle"
                return out
            self._slew_step()
            return out
        if self.mode == "run":
            take = len(self.buf) <= APPEND_LIMIT
            step = advance if (advance_en and out["win_ready"]) else 0
            if take:
                self.buf = self.buf + self.blk
                self.blk, self.chip, self.sec = self._advance_block()
                assert len(self.buf) <= BUFFER
            self.buf = self.buf[step:]
        return out

    def _capture(self, chip, sec):
        self.mode = "slew"
        self.target_chip = chip
        self.target_sec = sec
        if self.sig_type != NAVIC:
            self.sec = sec

    def _advance_block(self):
        _, chip, sec = self._chips(self.chip, self.sec, BLOCK)
        blk = self._chips(chip, sec, BLOCK)[0]
        return blk, chip, sec

    def _slew_step(self):
        left = self.target_chip - self.chip
        for k in SLEW_STEPS:
            if left >= k:
                self.chip += k
                break
        if self.sig_type == NAVIC:
            left = self.target_sec - self.sec
            for k in OVERLAY_STEPS:
                if left >= k:
                    self.sec += k
                    break
