#!/usr/bin/env python3
"""Reference model of the write context cache, as seen at its ports and registers."""

import sys

# register map
CTRL = 0x000
STATUS = 0x004
SPILL_BASE_LO = 0x008
SPILL_BASE_HI = 0x00C
COEF = (0x010, 0x014, 0x018)
HCPL_COUNT = 0x020
ERRORED_COUNT = 0x024
BAD_FRAGMENT_COUNT = 0x028
UNKNOWN_TAG_COUNT = 0x02C
SPILL_COUNT = 0x030
REFILL_COUNT = 0x034
AXI_ERROR_COUNT = 0x038
ERROR_SLOT = tuple(0x040 + 4 * i for i in range(8))

COEF_RESET = (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A, 0x74, 0xE8)
MASK64 = (1 << 64) - 1
SEGMENT_BYTES = 128
BEAT_BYTES = 32

# A bad refill burst is read once more, and only a bad repeat errors the stripe
REFILL_BURSTS = 2


class Ambiguous(Exception):
    """The outcome depends on timing that the stimulus does not pin down."""


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


GF_TABLE = [[gf_mul(a, b) for b in range(256)] for a in range(256)]


def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def fragment_beats(seed):
    """Four 256-bit beats of a fragment. Word w of beat b is splitmix64(seed*16 + b*4 + w)."""
    beats = []
    for beat in range(4):
        value = 0
        for word in range(4):
            value |= splitmix64((seed * 16 + beat * 4 + word) & MASK64) << (64 * word)
        beats.append(value)
    return beats


def refill_reads(bad_bursts):
    """Read bursts, AXI4 errors counted and the errored outcome of one refill
    whose first bad_bursts bursts are answered with SLVERR or DECERR."""
    bursts = min(bad_bursts + 1, REFILL_BURSTS)
    errors = min(bad_bursts, REFILL_BURSTS)
    return bursts, errors, bad_bursts >= REFILL_BURSTS


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def bytes_to_beats(data):
    return [int.from_bytes(data[i:i + BEAT_BYTES], "little") for i in range(0, SEGMENT_BYTES, BEAT_BYTES)]


class Stripe:
    def __init__(self, inst, slot, width):
        self.inst = inst
        self.slot = slot
        self.width = width
        self.arrived = set()
        self.errored = False
        self.failed = False
        self.sealed = False
        self.has_parity = False
        self.p = bytearray(SEGMENT_BYTES)
        self.q = bytearray(SEGMENT_BYTES)
        # completions the stripe waits for: key -> [status, group, released]
        self.waiting = {}


class Wcc:
    """Stripe, register and counter state after each accepted fragment or completion.

    Completions are given with a group. Group 0 is released at once and lands
    at some time before the next sync. Any other group is held until its
    release and then lands before the next sync. Where the outcome depends on
    when a released completion lands, the model raises Ambiguous, so a test
    must put a sync in between.
    """

    def __init__(self):
        self.next_inst = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.enable = 0
        self.width = 12
        self.spill_base = 0
        self.coef = list(COEF_RESET)
        self.counters = {name: 0 for name in ("hcpl", "errored", "bad", "unknown", "spill", "refill", "axi_error")}
        self.error_slot = [0] * 8
        self.slots = {}
        self.retired = []
        self.host = []
        self.max_open = 0

    # registers

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self.enable = data & 1
            width = (data >> 4) & 0xF
            if 1 <= width <= 12:
                self.width = width
        elif addr == SPILL_BASE_LO:
            self.spill_base = (self.spill_base & ~0xFFFFFFFF) | (data & 0xFFFFFF00)
        elif addr == SPILL_BASE_HI:
            self.spill_base = (self.spill_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif addr in COEF:
            base = 4 * COEF.index(addr)
            for i in range(4):
                self.coef[base + i] = (data >> (8 * i)) & 0xFF
        elif addr in ERROR_SLOT:
            word = ERROR_SLOT.index(addr)
            self.error_slot[word] &= ~data & 0xFFFFFFFF
        elif not self.mapped(addr):
            raise ValueError(f"write to unmapped address {addr:#x}")

    def read(self, addr):
        if addr == CTRL:
            return self.enable | (self.width << 4)
        if addr == STATUS:
            return 1
        if addr == SPILL_BASE_LO:
            return self.spill_base & 0xFFFFFF00
        if addr == SPILL_BASE_HI:
            return (self.spill_base >> 32) & 0xFF
        if addr in COEF:
            base = 4 * COEF.index(addr)
            return sum(self.coef[base + i] << (8 * i) for i in range(4))
        names = {HCPL_COUNT: "hcpl", ERRORED_COUNT: "errored", BAD_FRAGMENT_COUNT: "bad",
                 UNKNOWN_TAG_COUNT: "unknown", SPILL_COUNT: "spill", REFILL_COUNT: "refill",
                 AXI_ERROR_COUNT: "axi_error"}
        if addr in names:
            return self.counters[names[addr]] & 0xFFFFFFFF
        if addr in ERROR_SLOT:
            return self.error_slot[ERROR_SLOT.index(addr)]
        raise ValueError(f"read of unmapped address {addr:#x}")

    @staticmethod
    def mapped(addr):
        return addr in (CTRL, STATUS, SPILL_BASE_LO, SPILL_BASE_HI, HCPL_COUNT, ERRORED_COUNT,
                        BAD_FRAGMENT_COUNT, UNKNOWN_TAG_COUNT, SPILL_COUNT, REFILL_COUNT,
                        AXI_ERROR_COUNT) or addr in COEF or addr in ERROR_SLOT

    # fragments

    def fragment(self, slot, index, seed, status=0, group=0):
        """Accept one fragment. Returns a dict describing what the block must do with it."""
        stripe = self.slots.get(slot)
        if stripe is not None and stripe.sealed:
            self._settle_sealed(stripe)
            stripe = self.slots.get(slot)
        result = {"slot": slot, "index": index, "seed": seed, "status": status, "group": group,
                  "opened": None, "finished": None, "good": False}
        if stripe is None:
            stripe = Stripe(self.next_inst, slot, self.width)
            self.next_inst += 1
            self.slots[slot] = stripe
            result["opened"] = stripe
            self.max_open = max(self.max_open, sum(1 for s in self.slots.values() if not s.sealed))
        result["inst"] = stripe.inst
        if stripe.sealed:
            # bad fragment to a sealed stripe that is held open by its completions
            self.counters["bad"] += 1
            stripe.errored = True
            return result
        if index >= stripe.width or index in stripe.arrived:
            self.counters["bad"] += 1
            stripe.errored = True
            return result
        result["good"] = True
        stripe.arrived.add(index)
        stripe.waiting[("d", index)] = [status, group, group == 0]
        data = beats_to_bytes(fragment_beats(seed))
        row = GF_TABLE[self.coef[index]]
        for b in range(SEGMENT_BYTES):
            stripe.p[b] ^= data[b]
            stripe.q[b] ^= row[data[b]]
        if len(stripe.arrived) == stripe.width:
            stripe.sealed = True
            stripe.has_parity = not stripe.errored
            result["finished"] = stripe
        return result

    def parity(self, stripe, p_status=0, p_group=0, q_status=0, q_group=0):
        """Completion plans of the P and Q segments of a finished stripe."""
        if stripe.has_parity:
            stripe.waiting["P"] = [p_status, p_group, p_group == 0]
            stripe.waiting["Q"] = [q_status, q_group, q_group == 0]
        return bytes_to_beats(bytes(stripe.p)), bytes_to_beats(bytes(stripe.q))

    def _settle_sealed(self, stripe):
        # A later fragment meets a sealed stripe. If every completion it waits
        # for is already released and none failed, the testbench holds the
        # fragment until the host completion, so the stripe has retired.
        if any(not w[2] for w in stripe.waiting.values()):
            return
        if stripe.errored or stripe.failed or any(w[0] for w in stripe.waiting.values()):
            raise Ambiguous(f"slot {stripe.slot}: errored stripe may or may not have retired; sync first")
        self._retire(stripe)

    # completions

    def release(self, group):
        for stripe in self.slots.values():
            for w in stripe.waiting.values():
                if w[1] == group:
                    w[2] = True

    def sync(self):
        """Every released completion has landed and every retirement has happened."""
        for stripe in list(self.slots.values()):
            for key in [k for k, w in stripe.waiting.items() if w[2]]:
                status = stripe.waiting.pop(key)[0]
                if status:
                    stripe.failed = True
            if stripe.sealed and not stripe.waiting:
                self._retire(stripe)

    def _retire(self, stripe):
        for w in stripe.waiting.values():
            if w[0]:
                stripe.failed = True
        del self.slots[stripe.slot]
        self.retired.append(stripe)
        if stripe.errored or stripe.failed:
            self.counters["errored"] += 1
            self.error_slot[stripe.slot // 32] |= 1 << (stripe.slot % 32)
        else:
            self.host.append((stripe.slot, stripe.width, self.counters["hcpl"] & 0xFFFFF))
            self.counters["hcpl"] += 1

    def unknown(self, count):
        self.counters["unknown"] += count

    def refill(self, slot, bad_bursts=0):
        """A refill of the spilled stripe in slot. An errored stripe is
        reloaded without a read. Returns the read bursts that the slave sees."""
        stripe = self.slots[slot]
        self.counters["refill"] += 1
        if stripe.errored:
            return 0
        bursts, errors, errored = refill_reads(bad_bursts)
        self.counters["axi_error"] += errors
        if errored:
            stripe.errored = True
        return bursts

    def hit(self):
        """A duplicate sent to whichever stripe the spill engine picked. The
        fragment is counted here, and the testbench marks the victim errored."""
        self.counters["bad"] += 1


# ---------------------------------------------------------------------------
# Check of a case file: replays its stimulus through the model and compares
# every expectation line with what the model gives.

def check_case(path):
    model = Wcc()
    stripes = {}
    pending_finish = {}
    deferred = []
    errors = []
    for number, text in enumerate(open(path), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        op = fields[0]
        where = f"{path}:{number}"
        if op == "apbw":
            model.write(int(fields[1], 16), int(fields[2], 16))
        elif op == "apbr":
            addr, value, mask = (int(f, 16) for f in fields[1:4])
            if addr != STATUS and (model.read(addr) ^ value) & mask:
                errors.append(f"{where}: {addr:#05x} model {model.read(addr):#x} file {value:#x}")
        elif op == "F":
            inst, slot, index, seed, status, group, good = fields[1:8]
            result = model.fragment(int(slot), int(index), int(seed, 16), int(status, 16), int(group))
            if result["good"] != bool(int(good)) or result["inst"] != int(inst):
                errors.append(f"{where}: fragment outcome differs")
            finished = result["finished"]
            if finished is not None:
                plan = pending_finish.pop(finished.inst, None)
                if plan is None:
                    errors.append(f"{where}: stripe {finished.inst} finishes without an X line")
                else:
                    p, q = model.parity(finished, *plan[0])
                    if finished.has_parity != plan[1] or (plan[1] and (p, q) != plan[2]):
                        errors.append(f"{where}: parity of stripe {finished.inst} differs")
        elif op == "I":
            stripes[int(fields[1])] = fields
        elif op == "X":
            inst, has_parity = int(fields[1]), bool(int(fields[2]))
            plan = tuple(int(f, 16) if i % 2 == 0 else int(f) for i, f in enumerate(fields[3:7]))
            beats = [int(f, 16) for f in fields[7:15]]
            pending_finish[inst] = (plan, has_parity, (beats[:4], beats[4:]) if has_parity else None)
        elif op == "release":
            model.release(int(fields[-1]))
        elif op == "release_after":
            # A delayed release may land after the fragments that follow it,
            # so the model takes it at the next sync.
            deferred.append(int(fields[-1]))
        elif op == "call" and fields[1] in ("apb_during_reset", "reset_sweep") and fields[-1] != "apb":
            model.reset_core()
        elif op == "sync":
            for group in deferred:
                model.release(group)
            deferred.clear()
            model.sync()
        elif op == "unknown":
            model.unknown(int(fields[1]))
        elif op == "hit":
            model.hit()
        elif op == "counters":
            expected = [int(f) for f in fields[1:5]]
            got = [model.counters[n] for n in ("hcpl", "errored", "bad", "unknown")]
            if (int(fields[5]) == 0) != (model.max_open <= 28) or (int(fields[5]) == 3) != (model.max_open > 32 and not model.slots):
                errors.append(f"{where}: spill expectation differs")
            if expected != got:
                errors.append(f"{where}: counters model {got} file {expected}")
        elif op == "errslot":
            word, value = int(fields[1]), int(fields[2], 16)
            free = int(fields[3], 16) if len(fields) > 3 else 0
            if (model.error_slot[word] ^ value) & ~free:
                errors.append(f"{where}: ERROR_SLOT{word} model {model.error_slot[word]:#x}")
        elif op == "reset":
            if fields[1] in ("core", "both"):
                model.reset_core()
        elif op == "resume":
            model.reset_core()
            pending_finish.clear()
    return errors


if __name__ == "__main__":
    failures = 0
    for name in sys.argv[1:]:
        for line in check_case(name):
            print(line)
            failures += 1
    sys.exit(1 if failures else 0)
