#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# FIELD WIDTHS
GRANULE_W = 31
MEDIA_BASE_W = 25
MEDIA_ADDR_W = 46
OFFSET_W = 21
HOSTS = 4
EXTENTS_PER_HOST = 512
UNUSED_KEY = (1 << GRANULE_W) - 1

OK, VIOLATION, UNMAPPED, UNCORRECTED = 0, 1, 2, 3
REQ, RWD = 0, 1
CHANNEL_NAMES = ("req", "rwd")

# TABLE COMMANDS
OP_WRITE_ENTRY, OP_WRITE_KEY, OP_WRITE_LEVEL1, OP_SET_HOLD = 0, 1, 2, 3
OP_RELEASE, OP_READ_ENTRY, OP_READ_KEY, OP_NONE = 4, 5, 6, 7

# REGISTER MAP
REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS = 0x000, 0x004, 0x008, 0x00C
REG_STAGE = (0x010, 0x014, 0x018, 0x01C)
REG_COMMAND = 0x020
REG_RDATA = (0x030, 0x034, 0x038, 0x03C)
REG_ECC_COUNT = (0x040, 0x044, 0x048, 0x04C)
REG_WDIS_COUNT = (0x050, 0x054, 0x058, 0x05C)
ID_VALUE = 0x41544331
RESP_OKAY, RESP_SLVERR = 0, 2

# register name: (offset, domain, bits that read back)
REGISTERS = {
    "ID": (REG_ID, "reg", 0xFFFFFFFF),
    "CONTROL": (REG_CONTROL, "reg", 0x1),
    "STATUS": (REG_STATUS, "reg", 0x1FF),
    "IRQ_STATUS": (REG_IRQ_STATUS, "core", 0x1),
    **{f"STAGE{n}": (REG_STAGE[n], "reg", 0xFFFFFFFF) for n in range(4)},
    "COMMAND": (REG_COMMAND, "core", 0),
    **{f"RDATA{n}": (REG_RDATA[n], "core", 0xFFFFFFFF) for n in range(4)},
    **{f"ECC_COUNT{n}": (REG_ECC_COUNT[n], "core", 0xFFFF) for n in range(4)},
    **{f"WDIS_COUNT{n}": (REG_WDIS_COUNT[n], "core", 0xFFFF) for n in range(4)},
}
UNLISTED = (0x024, 0x028, 0x02C, 0x060, 0x100, 0xFFFC)

# SCRIPT AND STREAM RECORDS
RECORD_HEX = 48
KIND_END, KIND_HEADER = 0, 1
KIND_COMMAND, KIND_WRITE, KIND_READ, KIND_READBACK = 1, 2, 3, 4
KIND_RELEASE, KIND_EVENT, KIND_WAIT, KIND_FLIP = 5, 6, 7, 8
FLIP_INDEX = 8


# SEC-DED CODE
def _positions():
    found = []
    position = 3
    while len(found) < 112:
        if position & (position - 1):
            found.append(position)
        position += 1
    return found


POSITIONS = _positions()


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    check = 0
    for k in range(7):
        bit = 0
        for i, position in enumerate(POSITIONS):
            if position >> k & 1:
                bit ^= data >> i & 1
        check |= bit << k
    return check | (parity(data) ^ parity(check)) << 7


def ecc_syndrome(data, check):
    low = (ecc_encode(data) ^ check) & 0x7F
    return low | (parity(data) ^ parity(check)) << 7


def ecc_correct(data, check):
    """Corrected data and whether the word had a double error."""
    syndrome = ecc_syndrome(data, check)
    if syndrome & 0x80:
        position = syndrome & 0x7F
        if position > 119:
            return data, True
        if position in POSITIONS:
            data ^= 1 << POSITIONS.index(position)
        return data, False
    return data, syndrome != 0


# EXTENTS
@dataclass(frozen=True)
class Extent:
    first: int
    last: int
    base: int
    read: int = 1
    write: int = 1
    wdis: int = 0
    ident: int = 0

    def data(self, present=1):
        return (self.first | self.last << 31 | self.base << 62 | self.read << 87 | self.write << 88
                | self.wdis << 89 | self.ident << 90 | present << 102)

    def word(self, present=1):
        data = self.data(present)
        return data | ecc_encode(data) << 112

    def media(self, granule):
        return (self.base + granule - self.first) & ((1 << MEDIA_BASE_W) - 1)

    def media_interval(self):
        return self.base, self.base + self.last - self.first

    @staticmethod
    def decode(data):
        extent = Extent(data & UNUSED_KEY, data >> 31 & UNUSED_KEY, data >> 62 & ((1 << MEDIA_BASE_W) - 1),
                        data >> 87 & 1, data >> 88 & 1, data >> 89 & 1, data >> 90 & 0xFFF)
        return extent, data >> 102 & 1


EMPTY_WORD = 0


def granule_of(address):
    return address >> OFFSET_W & UNUSED_KEY


def set_of(granule):
    return granule >> 9 & 63


def key_word(key):
    return key | parity(key) << 31


# TABLE PARTITION
class Table:
    """Bank, index and level-1 images of the table partition, as firmware commands leave them."""

    def __init__(self):
        self.banks = [[None] * 256 for _ in range(8)]
        self.index = [None] * 64
        self.level1 = [[(0, 0)] * 8 for _ in range(HOSTS)]
        self.hold = [0] * HOSTS
        self.flips = {}

    def arm_flip(self, bank, address, mask):
        self.flips[(bank, address)] = mask

    def _store(self, bank, address, word):
        mask = self.flips.pop((bank, address), 0)
        return word ^ mask

    def execute(self, op, host, index, data):
        """Apply one command; returns (refused, read data)."""
        if op == OP_WRITE_ENTRY:
            fields = data & ((1 << 112) - 1)
            bank, row = index % 8, 64 * host + index // 8
            self.banks[bank][row] = self._store(bank, row, fields | ecc_encode(fields) << 112)
            return False, 0
        if op == OP_WRITE_KEY:
            group = index & 63
            address = 8 * host + group // 8
            word = self.index[address] if self.index[address] is not None else 0
            shift = 32 * (group % 8)
            word = word & ~(0xFFFFFFFF << shift) | key_word(data & UNUSED_KEY) << shift
            self.index[address] = self._store(FLIP_INDEX, address, word)
            return False, 0
        if op == OP_WRITE_LEVEL1:
            self.level1[host][index & 7] = (data & UNUSED_KEY, data >> 31 & 1)
            return False, 0
        if op == OP_SET_HOLD:
            self.hold[host] = data & 1
            return False, 0
        if op == OP_RELEASE:
            return False, 0
        if op == OP_READ_ENTRY:
            return False, self.banks[index % 8][64 * host + index // 8]
        if op == OP_READ_KEY:
            group = index & 63
            word = self.index[8 * host + group // 8]
            return False, word >> 32 * (group % 8) & 0xFFFFFFFF
        return True, 0

    def core_reset(self):
        self.level1 = [[(0, 0)] * 8 for _ in range(HOSTS)]
        self.hold = [0] * HOSTS

    def walk(self, host, granule):
        """(status, extent) of a walk; status is OK, UNMAPPED or UNCORRECTED."""
        valid = [slot for slot, (key, on) in enumerate(self.level1[host]) if on and key <= granule]
        if not valid:
            return UNMAPPED, None
        slot = max(valid, key=lambda number: self.level1[host][number][0])
        word = self.index[8 * host + slot]
        if word is None:
            raise ValueError(f"walk of host {host} reads unwritten index word {8 * host + slot}")
        keys = [word >> 32 * n & 0xFFFFFFFF for n in range(8)]
        if any(parity(key) for key in keys):
            return UNCORRECTED, None
        below = [n for n in range(8) if keys[n] & UNUSED_KEY <= granule]
        if not below:
            return UNMAPPED, None
        group = max(below, key=lambda n: keys[n] & UNUSED_KEY)
        row = 64 * host + 8 * slot + group
        double = False
        for bank in range(8):
            word = self.banks[bank][row]
            if word is None:
                raise ValueError(f"walk of host {host} reads unwritten bank {bank} row {row}")
            data, bad = ecc_correct(word & ((1 << 112) - 1), word >> 112 & 0xFF)
            if bad:
                double = True
                continue
            extent, present = Extent.decode(data)
            if present and extent.first <= granule <= extent.last:
                return OK, extent
        return (UNCORRECTED if double else UNMAPPED), None

    def translate(self, host, channel, address):
        """(status, media address) of a header of head host."""
        granule = granule_of(address)
        status, extent = self.walk(host, granule)
        if status != OK:
            return status, 0
        allowed = extent.read if channel == REQ else extent.write
        if not allowed:
            return VIOLATION, 0
        return OK, extent.media(granule) << OFFSET_W | address & ((1 << OFFSET_W) - 1)

    def counts_wdis(self, host, channel, address):
        status, extent = self.walk(host, granule_of(address))
        return channel == RWD and status == OK and extent.write and extent.wdis


# RECORDS
def header_record(address, opcode, new, old=None, opened=0, closed=0):
    old = new if old is None else old
    return (address | opcode << 52 | new[0] << 56 | new[1] << 58 | old[0] << 104 | old[1] << 106
            | opened << 160 | closed << 168 | KIND_HEADER << 188)


def script_record(kind, data=0, address=0, host=0, op=0, resp=RESP_OKAY, error=0, event=0, upper=0):
    return (data | address << 128 | host << 144 | op << 148 | resp << 152 | error << 154 | upper << 155
            | event << 160 | kind << 188)


# FIRMWARE
class Firmware:
    """Builds a firmware script and keeps the model table in step with it."""

    def __init__(self, table):
        self.table = table
        self.records = []

    def command(self, op, host, index, data):
        refused, _ = self.table.execute(op, host, index, data)
        self.records.append(script_record(KIND_COMMAND, data, index, host, op, error=int(refused)))

    def readback(self, op, host, index):
        _, value = self.table.execute(op, host, index, 0)
        self.records.append(script_record(KIND_READBACK, value, index, host, op))

    def write(self, address, data, resp=RESP_OKAY):
        self.records.append(script_record(KIND_WRITE, data, address, resp=resp))

    def read(self, address, expected, mask=0xFFFFFFFF, resp=RESP_OKAY):
        self.records.append(script_record(KIND_READ, expected | mask << 32, address, resp=resp))

    def release(self, first, last, event):
        self.records.append(script_record(KIND_RELEASE, first | last << 25, 0, 0, OP_RELEASE, event=event))

    def event(self, number):
        self.records.append(script_record(KIND_EVENT, event=number))

    def wait(self, cycles):
        self.records.append(script_record(KIND_WAIT, cycles))

    def flip(self, bank, address, mask):
        """Arm a one-shot flip of the next write of a bank (0 to 7) or of the index (8)."""
        upper = int(mask >> 128 != 0)
        self.records.append(script_record(KIND_FLIP, mask >> 128 * upper, address, event=bank, upper=upper))
        self.table.arm_flip(bank, address, mask)

    def hold(self, host, value):
        self.command(OP_SET_HOLD, host, 0, value)

    def entry(self, host, index, extent):
        self.command(OP_WRITE_ENTRY, host, index, extent.data() if extent else EMPTY_WORD)

    def program(self, host, extents, entries=True):
        """Write a whole sorted list: entries of every used row, keys of every used index word, level-1 keys."""
        check_list(extents)
        groups = -(-len(extents) // 8)
        words = -(-groups // 8)
        for index in range(groups * 8 if entries else 0):
            self.entry(host, index, extents[index] if index < len(extents) else None)
        for group in range(words * 8):
            key = extents[8 * group].first if group < groups else UNUSED_KEY
            self.command(OP_WRITE_KEY, host, group, key)
        for slot in range(words):
            self.command(OP_WRITE_LEVEL1, host, slot, extents[64 * slot].first | 1 << 31)

    def rebuild_level1(self, host, extents):
        for slot in range(-(-len(extents) // 64)):
            self.command(OP_WRITE_LEVEL1, host, slot, extents[64 * slot].first | 1 << 31)

    def check_counters(self, ecc=None, wdis=None):
        for slice_number in range(HOSTS):
            if ecc is not None:
                self.read(REG_ECC_COUNT[slice_number], ecc[slice_number], 0xFFFF)
            if wdis is not None:
                self.read(REG_WDIS_COUNT[slice_number], wdis[slice_number], 0xFFFF)


def check_list(extents):
    if len(extents) > EXTENTS_PER_HOST:
        raise ValueError("more than 512 extents")
    for one, two in zip(extents, extents[1:]):
        if not one.last < two.first:
            raise ValueError(f"extents overlap or are unsorted: {one} {two}")
    for extent in extents:
        if not extent.first <= extent.last < UNUSED_KEY:
            raise ValueError(f"bad extent bounds: {extent}")


# LIST BUILDERS
class Media:
    """Hands out media granules so that no two extents share media unless asked."""

    def __init__(self, start):
        self.next = start

    def take(self, length, gap=8):
        base = self.next
        self.next += length + gap
        return base


def build_list(rng, media, host, count, start, lengths, gaps=(0, 1, 3, 40), rights=None, region_step=0):
    extents = []
    granule = start
    for number in range(count):
        length = rng.choice(lengths)
        if region_step:
            granule = start + number * region_step + rng.randrange(0, max(1, 512 - length))
        read, write, wdis = rights(rng, number) if rights else (1, 1, 0)
        extents.append(Extent(granule, granule + length - 1, media.take(length), read, write, wdis,
                              (host << 10 | number) & 0xFFF))
        granule += length + rng.choice(gaps)
    check_list(extents)
    return extents


def mixed_rights(rng, number):
    return ((1, 1, 0), (1, 1, 0), (1, 1, 0), (1, 0, 0), (0, 1, 0), (1, 1, 1), (0, 0, 0), (1, 1, 0))[number % 8]


def address_in(rng, extent, granule=None):
    granule = rng.randint(extent.first, extent.last) if granule is None else granule
    return granule << OFFSET_W | rng.getrandbits(OFFSET_W)


def hole_address(rng, extents):
    """An address that no extent of the list covers."""
    while True:
        pick = rng.randrange(len(extents) + 1)
        if pick == len(extents):
            granule = extents[-1].last + 1 + rng.randrange(4096)
        elif pick == 0:
            if extents[0].first == 0:
                continue
            granule = rng.randrange(extents[0].first)
        else:
            low, high = extents[pick - 1].last + 1, extents[pick].first - 1
            if low > high:
                continue
            granule = rng.randint(low, high)
        if granule < UNUSED_KEY:
            return granule << OFFSET_W | rng.getrandbits(OFFSET_W)


# SCENARIO FILES
class Case:
    """One bench run's files: firmware scripts and header streams, eight streams a phase."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.table = Table()
        self.files = {}

    def firmware(self):
        return Firmware(self.table)

    def script(self, name, firmware):
        self.files[name] = firmware.records
        firmware.records = []

    def streams(self, phase, headers):
        """headers[head][channel] is a list of header records."""
        for head in range(HOSTS):
            for channel in (REQ, RWD):
                self.files[f"{phase}_h{head}{CHANNEL_NAMES[channel]}"] = headers[head][channel]

    def header(self, head, channel, address, table_after=None, opened=0, closed=0):
        new = (table_after or self.table).translate(head, channel, address)
        old = self.table.translate(head, channel, address) if table_after else new
        return header_record(address, self.rng.getrandbits(4), new, old, opened, closed)

    def write(self, root):
        folder = root / f"top_{self.name}"
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            stale.unlink()
        for name, records in self.files.items():
            lines = [f"// generated by model/atc_model.py --generate; case {self.name}, file {name}"]
            lines += [f"{record:0{RECORD_HEX}x}" for record in records]
            lines.append("0" * RECORD_HEX)
            (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")


def empty_streams():
    return [[[], []] for _ in range(HOSTS)]


def copy_table(table):
    twin = Table()
    twin.banks = [list(bank) for bank in table.banks]
    twin.index = list(table.index)
    twin.level1 = [list(slots) for slots in table.level1]
    twin.hold = list(table.hold)
    return twin


# BASE LISTS
def base_lists(rng, media, sizes=(40, 40, 40, 40)):
    lists = []
    for host in range(HOSTS):
        start = (0x100 + 0x31 * host) << 9
        lists.append(build_list(rng, media, host, sizes[host], start, (1, 2, 5, 17, 64, 300, 513, 1100),
                                rights=mixed_rights))
    return lists


def warm_lists(rng, media, count=32):
    """Read-write extents, one to a 1 GB region, so that a head's cache holds them all."""
    lists = []
    for host in range(HOSTS):
        start = (0x2000 + 0x80 * host) << 9
        lists.append(build_list(rng, media, host, count, start, (1, 4, 32, 200, 480), region_step=512,
                                rights=lambda rng, number: (1, 1, int(number % 11 == 5))))
    return lists


def program_all(firmware, lists):
    for host, extents in enumerate(lists):
        firmware.program(host, extents)


def register_checks(firmware):
    """Register map in normal operation, with the tables idle."""
    for name, (offset, _, fields) in REGISTERS.items():
        if name != "COMMAND":
            firmware.read(offset, 0, ~fields & 0xFFFFFFFF)
    firmware.read(REG_ID, ID_VALUE)
    firmware.write(REG_CONTROL, 0xFFFFFFFF)
    firmware.read(REG_CONTROL, 0x1)
    firmware.write(REG_CONTROL, 0)
    firmware.read(REG_CONTROL, 0)
    for number, offset in enumerate(REG_STAGE):
        pattern = (0xA5C3_0F69 + 0x1111_1111 * number) & 0xFFFFFFFF
        firmware.write(offset, pattern)
        firmware.read(offset, pattern)
    # release_done in STATUS is left out, because the specification does not say whether it is sticky
    firmware.read(REG_STATUS, 0, 0x1FB)
    for offset in UNLISTED:
        firmware.read(offset, 0, resp=RESP_SLVERR)
        firmware.write(offset, 0xFFFFFFFF, resp=RESP_SLVERR)
    for counter in REG_ECC_COUNT + REG_WDIS_COUNT:
        firmware.read(counter, 0)


def core_reset_register_checks(firmware):
    """Accesses while the core domain is in reset: core registers refuse, the others answer."""
    for name, (offset, domain, _) in REGISTERS.items():
        if name != "COMMAND":
            firmware.read(offset, 0, 0, resp=RESP_SLVERR if domain == "core" else RESP_OKAY)
    firmware.read(REG_ID, ID_VALUE)
    firmware.read(REG_STATUS, 0x100, 0x1FF)
    firmware.write(REG_STAGE[3], 0x0000_5A5A)
    firmware.read(REG_STAGE[3], 0x0000_5A5A)
    firmware.write(REG_CONTROL, 1)
    firmware.read(REG_CONTROL, 1)
    firmware.write(REG_IRQ_STATUS, 1, resp=RESP_SLVERR)
    firmware.write(REG_COMMAND, command_word(OP_WRITE_LEVEL1, 1, 0), resp=RESP_SLVERR)


def command_word(op, host, index):
    return op | host << 4 | index << 16


# CASES
def case_directed(seed):
    case = Case("directed", seed)
    media = Media(0x1000)
    lists = base_lists(case.rng, media, (40, 40, 40, 0))
    lists[3] = build_list(case.rng, media, 3, 512, 0, (1, 2, 3, 9), gaps=(0, 0, 1, 6), rights=mixed_rights)
    # media wraps at 2^25 granules
    wrap = Extent(0x7FFF_0000, 0x7FFF_0010, (1 << MEDIA_BASE_W) - 4, 1, 1, 0, 0xFFF)
    lists[0].append(wrap)
    # shared media, as a dynamic-capacity device may give it to two hosts
    shared = lists[1][7]
    lists[2][9] = Extent(lists[2][9].first, lists[2][9].first + shared.last - shared.first, shared.base,
                         1, 1, 0, lists[2][9].ident)
    check_list(lists[2])

    firmware = case.firmware()
    register_checks(firmware)
    program_all(firmware, lists)
    for host, extents in enumerate(lists):
        for index in (0, len(extents) - 1, (len(extents) - 1) // 8 * 8):
            firmware.readback(OP_READ_ENTRY, host, index)
        firmware.readback(OP_READ_KEY, host, 0)
    firmware.readback(OP_READ_KEY, 3, 63)
    firmware.readback(OP_READ_ENTRY, 0, 47)
    firmware.command(OP_NONE, 0, 0, 0)
    firmware.read(REG_STATUS, 1 << 3, 0x1FB)
    firmware.command(OP_SET_HOLD, 2, 0, 0)
    firmware.read(REG_STATUS, 0, 0x1FB)
    case.script("program", firmware)

    # every extent at both ends, holes and the granule after each extent
    headers = empty_streams()
    wdis = [0] * HOSTS
    rng = case.rng
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            picks = []
            for extent in extents:
                picks.append(extent.first << OFFSET_W | (0 if channel == REQ else (1 << OFFSET_W) - 1))
                picks.append(address_in(rng, extent, extent.last))
                if extent.last + 1 < UNUSED_KEY:
                    picks.append(address_in(rng, extent, extent.last + 1))
                if host == 3 and len(picks) > 700:
                    break
            picks += [hole_address(rng, extents) for _ in range(24)]
            rng.shuffle(picks)
            for address in picks:
                headers[host][channel].append(case.header(host, channel, address))
                wdis[host] += case.table.counts_wdis(host, channel, address)
    case.streams("edge", headers)

    firmware.check_counters(ecc=[0] * HOSTS, wdis=wdis)
    case.script("counters", firmware)

    # isolated hits for the latency figure
    headers = empty_streams()
    for host, extents in enumerate(lists):
        usable = [extent for extent in extents if extent.read and extent.write][:4]
        for channel in (REQ, RWD):
            for extent in usable:
                address = address_in(rng, extent)
                headers[host][channel] += [case.header(host, channel, address), case.header(host, channel, address)]
    case.streams("latency", headers)

    # one release with the interrupt enabled
    firmware.write(REG_CONTROL, 1)
    firmware.hold(1, 1)
    firmware.entry(1, 7, None)
    firmware.hold(1, 0)
    firmware.hold(2, 1)
    firmware.entry(2, 9, None)
    firmware.hold(2, 0)
    firmware.release(*shared.media_interval(), event=1)
    firmware.read(REG_CONTROL, 1)
    case.script("release", firmware)
    headers = empty_streams()
    for host in (1, 2):
        extent = lists[host][7 if host == 1 else 9]
        for channel in (REQ, RWD):
            for _ in range(6):
                headers[host][channel].append(case.header(host, channel, address_in(rng, extent)))
    case.streams("released", headers)
    return case


def random_phase(case, lists, count, hit_share=0.8, hole_share=0.05, table_after=None, opened=0, closed=0,
                 focus=None, avoid=()):
    rng = case.rng
    headers = empty_streams()
    for host, extents in enumerate(lists):
        usable = [extent for extent in extents if extent not in avoid]
        local = rng.sample(usable, min(len(usable), 24))
        for channel in (REQ, RWD):
            while len(headers[host][channel]) < count:
                roll = rng.random()
                if focus is not None and roll < 0.15:
                    address = address_in(rng, focus[host])
                elif roll < hit_share:
                    address = address_in(rng, rng.choice(local))
                elif roll < 1 - hole_share:
                    address = address_in(rng, rng.choice(usable))
                else:
                    address = hole_address(rng, extents)
                if any(extent.first <= granule_of(address) <= extent.last for extent in avoid):
                    continue
                headers[host][channel].append(case.header(host, channel, address, table_after, opened, closed))
    return headers


def case_random(seed):
    case = Case("random", seed)
    media = Media(0x4_0000)
    lists = base_lists(case.rng, media, (64, 48, 40, 96))
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)
    headers = random_phase(case, lists, 1500)
    case.streams("traffic", headers)
    counters = case.firmware()
    wdis = [sum(case.table.counts_wdis(host, RWD, record & ((1 << 52) - 1)) for record in headers[host][RWD])
            for host in range(HOSTS)]
    counters.check_counters(ecc=[0] * HOSTS, wdis=wdis)
    case.script("counters", counters)
    return case


def case_workload(seed):
    case = Case("workload", seed)
    media = Media(0x8_0000)
    lists = warm_lists(case.rng, media)
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)
    rng = case.rng
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for extent in extents:
                headers[host][channel].append(case.header(host, channel, address_in(rng, extent)))
    case.streams("warm", headers)
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for _ in range(1024):
                headers[host][channel].append(case.header(host, channel, address_in(rng, rng.choice(extents))))
    case.streams("load", headers)
    return case


def case_release(seed):
    case = Case("release", seed)
    rng = case.rng
    media = Media(0xC_0000)
    lists = warm_lists(rng, media, 24)

    # two neighbours in one 1 GB region whose media is contiguous, to be merged later
    region = lists[2][15].first >> 9 << 9
    base = media.take(40)
    left = Extent(region + 100, region + 109, base, 1, 1, 0, 0x7F0)
    right = Extent(region + 114, region + 123, base + 14, 1, 1, 0, 0x7F1)
    lists[2] = lists[2][:15] + [left, right] + lists[2][16:]

    # one extent shared by hosts 0 and 1
    shared = lists[0][4]
    length = min(shared.last - shared.first, lists[1][4].last - lists[1][4].first)
    lists[1][4] = Extent(lists[1][4].first, lists[1][4].first + length, shared.base, 1, 1, 0, lists[1][4].ident)
    firmware = case.firmware()
    firmware.write(REG_CONTROL, 1)
    program_all(firmware, lists)
    case.script("program", firmware)
    case.streams("warm", random_phase(case, lists, 200, hit_share=0.9, hole_share=0.0, avoid=[left, right]))

    # released under load: two extents of each host
    victims = (4, 11)
    after = copy_table(case.table)
    edit = Firmware(after)
    edit.event(1)
    for host in range(HOSTS):
        edit.hold(host, 1)
        for index in victims:
            edit.entry(host, index, None)
        edit.hold(host, 0)
    intervals = [lists[0][4].media_interval()] + [lists[host][11].media_interval() for host in range(HOSTS)]
    intervals += [lists[host][4].media_interval() for host in (2, 3)]
    for number, (first, last) in enumerate(intervals):
        edit.release(first, last, event=2 if number == len(intervals) - 1 else 10 + number)
    focus = [lists[host][rng.choice(victims)] for host in range(HOSTS)]
    headers = random_phase(case, lists, 900, hit_share=0.85, hole_share=0.02, table_after=after, opened=1, closed=2,
                           focus=focus, avoid=[left, right])
    case.streams("load", headers)
    case.files["edit"] = edit.records
    case.table = after

    # a merged extent replaces a cached one, under walk-hold and with no release
    host = 2
    headers = empty_streams()
    for channel in (REQ, RWD):
        for _ in range(4):
            headers[host][channel].append(case.header(host, channel, address_in(rng, right)))
    case.streams("merge_warm", headers)
    merge = case.firmware()
    merged = Extent(left.first, right.last, left.base, 1, 1, 0, left.ident)
    merge.hold(host, 1)
    merge.entry(host, 15, merged)
    merge.entry(host, 16, None)
    merge.command(OP_WRITE_KEY, host, 2, lists[host][17].first)
    merge.hold(host, 0)
    case.script("merge", merge)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for number in range(16):
            target = left if number % 2 == 0 else right
            headers[host][channel].append(case.header(host, channel, address_in(rng, target)))
    case.streams("merge_check", headers)

    # release with every credit and entry in use: walks held on every host
    storm = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for number in range(48):
                address = hole_address(rng, extents) if number % 3 else address_in(rng, rng.choice(extents))
                storm[host][channel].append(case.header(host, channel, address))
    case.streams("held", storm)
    held = case.firmware()
    for host in range(HOSTS):
        held.hold(host, 1)
    case.script("hold_all", held)
    held.release(0x1FF_0000, 0x1FF_0100, event=3)
    for host in range(HOSTS):
        held.hold(host, 0)
    case.script("release_held", held)
    return case


def case_ecc(seed):
    case = Case("ecc", seed)
    rng = case.rng
    media = Media(0x10_0000)
    lists = warm_lists(rng, media, 40)
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)

    # cache faults: one header each, to cold extents
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for extent in extents[12 * channel:12 * channel + 12]:
                headers[host][channel].append(case.header(host, channel, address_in(rng, extent)))
    case.streams("cold", headers)

    # table faults: a single error is corrected and a double error is not
    faults = case.firmware()
    host = 1
    extents = lists[host]
    single, double = 26, 29
    faults.flip(single % 8, 64 * host + single // 8, 1 << 70)
    faults.entry(host, single, extents[single])
    faults.flip(double % 8, 64 * host + double // 8, 1 << 30 | 1 << 61)
    faults.entry(host, double, extents[double])
    faults.readback(OP_READ_ENTRY, host, single)
    faults.readback(OP_READ_ENTRY, host, double)
    # one corrected bit in every bank, at a different code position each
    for index in range(24, 32):
        faults.flip(index % 8, index // 8, 1 << (5 + 15 * (index % 8)))
        faults.entry(0, index, lists[0][index])
    faults.readback(OP_READ_ENTRY, 0, 27)
    case.script("entry_faults", faults)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for index in (single, double, double + 1, double + 2):
            for _ in range(2):
                headers[host][channel].append(case.header(host, channel, address_in(rng, extents[index])))
        for index in range(24 + 4 * channel, 28 + 4 * channel):
            headers[0][channel].append(case.header(0, channel, address_in(rng, lists[0][index])))
    case.streams("entry_check", headers)

    # a key with a parity error, then the same key rewritten
    group = 4
    faults.flip(FLIP_INDEX, 8 * host + group // 8, 1 << (32 * (group % 8) + 3))
    faults.command(OP_WRITE_KEY, host, group, extents[8 * group].first)
    faults.readback(OP_READ_KEY, host, group)
    case.script("key_fault", faults)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for index in range(8 * group, 8 * group + 4):
            headers[host][channel].append(case.header(host, channel, address_in(rng, extents[index])))
    case.streams("key_check", headers)
    faults.command(OP_WRITE_KEY, host, group, extents[8 * group].first)
    faults.readback(OP_READ_KEY, host, group)
    case.script("key_repair", faults)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for index in range(8 * group, 8 * group + 4):
            headers[host][channel].append(case.header(host, channel, address_in(rng, extents[index])))
    case.streams("key_repaired", headers)

    # a bit error in one copy before a release: each victim is filled through the other channel
    victims = (36, 37)
    headers = empty_streams()
    release = case.firmware()
    for host in range(HOSTS):
        headers[host][RWD].append(case.header(host, RWD, address_in(rng, lists[host][victims[0]])))
        headers[host][REQ].append(case.header(host, REQ, address_in(rng, lists[host][victims[1]])))
        release.hold(host, 1)
        for index in victims:
            release.entry(host, index, None)
        release.hold(host, 0)
    case.streams("prime", headers)
    for host in range(HOSTS):
        for number, index in enumerate(victims):
            release.release(*lists[host][index].media_interval(), event=1 + 2 * host + number)
    case.script("release", release)
    headers = empty_streams()
    for host in range(HOSTS):
        for channel in (REQ, RWD):
            for index in victims:
                for _ in range(2):
                    headers[host][channel].append(case.header(host, channel, address_in(rng, lists[host][index])))
    case.streams("released", headers)

    # stuck cells: cold extents of hosts 2 and 3
    headers = empty_streams()
    for host in (2, 3):
        for channel in (REQ, RWD):
            for index in range(32, 36):
                headers[host][channel].append(case.header(host, channel, address_in(rng, lists[host][index])))
    case.streams("stuck", headers)
    return case


def case_core_reset(seed):
    case = Case("core_reset", seed)
    rng = case.rng
    media = Media(0x14_0000)
    lists = base_lists(rng, media, (40, 40, 72, 40))
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)
    # a small pool of granules, half of them holes, so that misses are outstanding when the reset comes
    pools = []
    for extents in lists:
        pool = [hole_address(rng, extents) for _ in range(24)]
        pool += [address_in(rng, extent) for extent in rng.sample(extents, 24)]
        pools.append(pool)
    headers = empty_streams()
    for host in range(HOSTS):
        for channel in (REQ, RWD):
            for _ in range(600):
                headers[host][channel].append(case.header(host, channel, rng.choice(pools[host])))
    case.streams("before", headers)

    during = case.firmware()
    core_reset_register_checks(during)
    case.script("during", during)

    mapped = copy_table(case.table)
    case.table.core_reset()
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for number in range(80):
                address = rng.choice(pools[host])
                event = 2 * host + 1
                headers[host][channel].append(case.header(host, channel, address, mapped, event, event + 1))
    # the old table, reached again once the level-1 keys are rewritten
    case.streams("after", headers)
    rebuild = case.firmware()
    for host, extents in enumerate(lists):
        rebuild.event(2 * host + 1)
        rebuild.rebuild_level1(host, extents)
        rebuild.event(2 * host + 2)
    case.script("rebuild", rebuild)
    case.table = copy_table(mapped)
    case.streams("mapped", random_phase(case, lists, 300, hit_share=0.6, hole_share=0.05))

    # the shortest pulse, then a table write in the first cycle after it
    pulse = case.firmware()
    pulse.write(REG_STAGE[0], lists[0][0].first | 1 << 31)
    pulse.write(REG_STAGE[1], 0)
    pulse.write(REG_STAGE[2], 0)
    pulse.write(REG_STAGE[3], 0)
    case.script("stage", pulse)
    case.table.core_reset()
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for number in range(60):
                address = address_in(rng, rng.choice(extents))
                if host == 0:
                    headers[host][channel].append(case.header(host, channel, address, mapped, 20, 21))
                else:
                    headers[host][channel].append(case.header(host, channel, address, mapped, 22 + host, 26 + host))
    case.streams("pulse", headers)
    rest = case.firmware()
    for host in range(1, HOSTS):
        rest.event(22 + host)
        rest.rebuild_level1(host, lists[host])
        rest.event(26 + host)
    case.script("rest", rest)
    return case


def case_reg_reset(seed):
    case = Case("reg_reset", seed)
    rng = case.rng
    media = Media(0x18_0000)
    lists = warm_lists(rng, media, 28)
    firmware = case.firmware()
    program_all(firmware, lists)
    firmware.write(REG_CONTROL, 1)
    case.script("program", firmware)
    case.streams("traffic", random_phase(case, lists, 700, hit_share=0.9, hole_share=0.02,
                                         avoid=[lists[2][17], lists[3][20], lists[1][9]]))

    # a release handed over just before the register reset
    handed = case.firmware()
    handed.hold(3, 1)
    handed.entry(3, 20, None)
    handed.hold(3, 0)
    case.script("remove", handed)
    first, last = lists[3][20].media_interval()
    handed.write(REG_STAGE[0], first | (last & 0x7F) << 25)
    handed.write(REG_STAGE[1], last >> 7)
    handed.write(REG_COMMAND, command_word(OP_RELEASE, 0, 0))
    case.script("handover", handed)
    after = case.firmware()
    after.read(REG_CONTROL, 0)
    for number in range(4):
        after.read(REG_STAGE[number], 0)
    after.read(REG_ID, ID_VALUE)
    case.script("after_reset", after)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for _ in range(8):
            headers[3][channel].append(case.header(3, channel, address_in(rng, lists[3][20])))
    case.streams("released", headers)

    # an edit under walk-hold that a register reset interrupts
    edit = case.firmware()
    host = 2
    target = lists[host][17]
    moved = Extent(target.first, target.last, media.take(target.last - target.first + 1), 1, 1, 0, target.ident)
    edit.hold(host, 1)
    edit.entry(host, 17, None)
    case.script("edit_first", edit)
    edit.read(REG_STATUS, 1 << (4 + host), 0xF0)
    case.script("edit_check", edit)
    edit.entry(host, 17, moved)
    edit.hold(host, 0)
    case.script("edit_second", edit)
    headers = empty_streams()
    for channel in (REQ, RWD):
        for _ in range(6):
            headers[host][channel].append(case.header(host, channel, address_in(rng, moved)))
    case.streams("held", headers)

    # a release written right after a register reset while an older one is busy
    busy = case.firmware()
    busy.hold(1, 1)
    busy.entry(1, 9, None)
    busy.hold(1, 0)
    first, last = lists[1][9].media_interval()
    busy.write(REG_STAGE[0], first | (last & 0x7F) << 25)
    busy.write(REG_STAGE[1], last >> 7)
    busy.write(REG_IRQ_STATUS, 1)
    busy.write(REG_COMMAND, command_word(OP_RELEASE, 0, 0))
    case.script("busy", busy)
    return case


def case_order(seed):
    case = Case("order", seed)
    rng = case.rng
    media = Media(0x1C_0000)
    lists = warm_lists(rng, media, 40)
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)

    # eight or more same-granule writes into a cold granule, Req streaming beside them
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for round_number in range(3):
            cold = extents[10 + round_number]
            granule = rng.randint(cold.first, cold.last)
            for number in range(12):
                headers[host][RWD].append(case.header(host, RWD, address_in(rng, cold, granule)))
            for number in range(12):
                other = extents[rng.randrange(0, 8)] if number % 3 else cold
                headers[host][REQ].append(case.header(host, REQ, address_in(rng, other)))
    case.streams("burst", headers)

    # simultaneous misses to one granule on both channels, then same-line writes
    headers = empty_streams()
    for host, extents in enumerate(lists):
        cold = extents[20 + host]
        granule = rng.randint(cold.first, cold.last)
        line = address_in(rng, cold, granule) & ~0x3F
        headers[host][REQ].append(case.header(host, REQ, line))
        headers[host][RWD].append(case.header(host, RWD, line | 0x8))
        for number in range(8):
            headers[host][RWD].append(case.header(host, RWD, line | number))
            if number < 3:
                headers[host][REQ].append(case.header(host, REQ, line | number))
    case.streams("pair", headers)

    # both channels stream to one granule right after its fill
    headers = empty_streams()
    for host, extents in enumerate(lists):
        cold = extents[30 + host]
        granule = rng.randint(cold.first, cold.last)
        for channel in (REQ, RWD):
            for _ in range(400):
                headers[host][channel].append(case.header(host, channel, address_in(rng, cold, granule)))
    case.streams("stream", headers)
    return case


def case_storm(seed):
    case = Case("storm", seed)
    rng = case.rng
    media = Media(0x20_0000)
    lists = []
    for host in range(HOSTS):
        lists.append(build_list(rng, media, host, 64, (0x3000 + 0x100 * host) << 9, (1, 2, 3), gaps=(0, 1, 2),
                                rights=mixed_rights))
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            order = list(range(len(extents)))
            rng.shuffle(order)
            for number in range(480):
                if number % 4 == 3:
                    address = hole_address(rng, extents)
                else:
                    address = address_in(rng, extents[order[number % len(order)]])
                headers[host][channel].append(case.header(host, channel, address))
    case.streams("storm", headers)
    release = case.firmware()
    release.release(0x1FE_0000, 0x1FE_0040, event=1)
    case.script("release", release)
    return case


def big_extents(media, host, count=4):
    """Extents of 64 regions each, so that one extent has a granule in every cache set."""
    start = (0x4000 + 0x400 * host) << 9
    span = 64 << 9
    return [Extent(start + span * number, start + span * (number + 1) - 1, media.take(span), 1, 1, 0,
                   (host << 10 | number) & 0xFFF) for number in range(count)]


def in_set(rng, extent, cache_set):
    """An address of a big extent that falls in one cache set."""
    return address_in(rng, extent, extent.first + (cache_set << 9) + rng.randrange(512))


def case_sweep(seed):
    case = Case("sweep", seed)
    rng = case.rng
    media = Media(0x24_0000)
    lists = [big_extents(media, host, 5) for host in range(HOSTS)]
    first = lists[0][0].base
    last = lists[-1][-1].media_interval()[1]
    firmware = case.firmware()
    program_all(firmware, lists)
    case.script("program", firmware)
    mapped = copy_table(case.table)

    # every way of sets 0 to 59, Req filling two extents and RwD two
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for cache_set in range(60):
            for number, extent in enumerate(extents[:4]):
                channel = REQ if number < 2 else RWD
                headers[host][channel].append(case.header(host, channel, in_set(rng, extent, cache_set)))
    case.streams("fill", headers)

    # set 60 + w gets ways 0 to w, the bench corrupts the Req copy of way w
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for way in range(4):
            for number in range(way + 1):
                headers[host][RWD].append(case.header(host, RWD, in_set(rng, extents[number], 60 + way)))
    case.streams("corrupt", headers)

    # every list unmapped, then one release over all their media
    def remove(name, ecc):
        edit = case.firmware()
        for host in range(HOSTS):
            edit.hold(host, 1)
            edit.command(OP_WRITE_LEVEL1, host, 0, lists[host][0].first)
            edit.hold(host, 0)
        edit.release(first, last, event=1)
        edit.check_counters(ecc=ecc, wdis=[0] * HOSTS)
        case.script(name, edit)

    remove("remove", [4] * HOSTS)
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for channel in (REQ, RWD):
            for cache_set in range(64):
                for extent in extents[:4]:
                    headers[host][channel].append(case.header(host, channel, in_set(rng, extent, cache_set)))
            rng.shuffle(headers[host][channel])
    case.streams("swept", headers)

    # the same again over all 64 sets, with clean copies
    rebuild = case.firmware()
    for host in range(HOSTS):
        rebuild.rebuild_level1(host, lists[host])
    case.script("rebuild", rebuild)
    case.table = copy_table(mapped)
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for cache_set in range(64):
            for number, extent in enumerate(extents[:4]):
                channel = REQ if number % 2 == 0 else RWD
                headers[host][channel].append(case.header(host, channel, in_set(rng, extent, cache_set)))
    case.streams("refill", headers)
    remove("remove_again", [4] * HOSTS)
    case.table = copy_table(mapped)

    # a stuck cell in way 2 of the RwD copy of each set in turn, after ways 0 and 1 are filled
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for cache_set in range(64):
            for number in range(3):
                headers[host][RWD].append(case.header(host, RWD, in_set(rng, extents[number], cache_set)))
    case.streams("stuck", headers)

    # after a core reset, set s gets ways 0 to w + 1 (w = s mod 4) through the channel of
    # the other copy, and the bench flips check bits of way w in copy s / 32 for syndrome 1 << (s / 4 mod 8)
    headers = empty_streams()
    for host, extents in enumerate(lists):
        for cache_set in range(64):
            channel = RWD if cache_set < 32 else REQ
            for number in range(cache_set % 4 + 2):
                headers[host][channel].append(case.header(host, channel, in_set(rng, extents[number], cache_set)))
    case.streams("syndrome", headers)

    # after another core reset, one channel alone: four headers in a row to each of eight cold
    # granules, then seven single misses and four headers to an eighth granule, which parks them
    # in the last entry
    for channel in (REQ, RWD):
        park = empty_streams()
        crowd = empty_streams()
        for host, extents in enumerate(lists):
            for cache_set in range(16):
                address = in_set(rng, extents[channel], cache_set)
                target = park if cache_set < 8 else crowd
                for _ in range(4 if cache_set < 8 or cache_set == 15 else 1):
                    target[host][channel].append(case.header(host, channel, address))
        case.streams(f"park_{CHANNEL_NAMES[channel]}", park)
        case.streams(f"crowd_{CHANNEL_NAMES[channel]}", crowd)
    return case


def case_correct(seed):
    case = Case("correct", seed)
    rng = case.rng
    media = Media(0x28_0000)
    # entry i of host h holds a single error at code position 30 h + i / 8 of bank i mod 8,
    # so every bank sees every position from 0 (check bit 7) to 119
    firmware = case.firmware()
    lists = []
    for host in range(HOSTS):
        extents = build_list(rng, media, host, 240, (0x5000 + 0x100 * host) << 9, (1, 2), gaps=(1, 5, 700))
        for index, extent in enumerate(extents):
            position = 30 * host + index // 8
            if position == 0:
                stored_bit = 119
            elif position & (position - 1) == 0:
                stored_bit = 112 + position.bit_length() - 1
            else:
                stored_bit = POSITIONS.index(position)
            firmware.flip(index % 8, 64 * host + index // 8, 1 << stored_bit)
            firmware.entry(host, index, extent)
        firmware.program(host, extents, entries=False)
        lists.append(extents)
    case.script("program", firmware)

    headers = empty_streams()
    for host, extents in enumerate(lists):
        for index, extent in enumerate(extents):
            channel = REQ if index % 2 == 0 else RWD
            headers[host][channel].append(case.header(host, channel, address_in(rng, extent)))
        for channel in (REQ, RWD):
            rng.shuffle(headers[host][channel])
    case.streams("walk", headers)
    counters = case.firmware()
    counters.check_counters(ecc=[0] * HOSTS)
    case.script("counters", counters)
    return case


CASES = {
    "directed": case_directed,
    "random": case_random,
    "workload": case_workload,
    "release": case_release,
    "ecc": case_ecc,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "order": case_order,
    "storm": case_storm,
    "sweep": case_sweep,
    "correct": case_correct,
}


def generate(root, seed):
    for number, (name, build) in enumerate(CASES.items()):
        build(seed + number).write(root)


# SELF-TEST
def self_test():
    failures = 0

    def expect(condition, text):
        nonlocal failures
        if not condition:
            failures += 1
            print(f"self-test: {text}")

    # check bits of a few words, as atc_pkg's ecc_encode gives them
    known = [(0, 0x00), (1, 0x83), ((1 << 112) - 1, 0xFF), (0x0123_4567_89AB_CDEF_FEDC_BA98_7654, 0xBE),
             (0x4000_0000_0000_0000_0000_0000_0001, 0xF5)]
    for data, check in known:
        expect(ecc_encode(data) == check, f"check bits of {data:#x} are {ecc_encode(data):#x}, not {check:#x}")

    rng = random.Random(7)
    for _ in range(40):
        data = rng.getrandbits(112)
        check = ecc_encode(data)
        expect(ecc_syndrome(data, check) == 0, "a codeword has a syndrome")
        bit = rng.randrange(120)
        word = (data | check << 112) ^ 1 << bit
        fixed, double = ecc_correct(word & ((1 << 112) - 1), word >> 112)
        expect(fixed == data and not double, f"single error at bit {bit} not corrected")
        other = (bit + 1 + rng.randrange(119)) % 120
        word ^= 1 << other
        _, double = ecc_correct(word & ((1 << 112) - 1), word >> 112)
        expect(double, f"double error at bits {bit} and {other} not flagged")

    # a walk over a two-level list
    table = Table()
    firmware = Firmware(table)
    media = Media(100)
    extents = build_list(rng, media, 1, 200, 5000, (1, 3, 9), gaps=(0, 2))
    firmware.program(1, extents)
    for extent in extents[::7]:
        granule = rng.randint(extent.first, extent.last)
        status, media_address = table.translate(1, REQ, granule << OFFSET_W | 0x155)
        expect(status == OK and media_address == extent.media(granule) << OFFSET_W | 0x155, f"walk misses {extent}")
    expect(table.translate(1, REQ, 4999 << OFFSET_W)[0] == UNMAPPED, "granule before the list is mapped")
    expect(table.translate(0, REQ, extents[3].first << OFFSET_W)[0] == UNMAPPED, "another host's list is used")
    hole = hole_address(rng, extents)
    expect(table.translate(1, RWD, hole)[0] == UNMAPPED, "a hole is mapped")
    table.core_reset()
    expect(table.translate(1, REQ, extents[0].first << OFFSET_W)[0] == UNMAPPED, "core reset keeps level-1 keys")
    firmware.rebuild_level1(1, extents)
    expect(table.translate(1, REQ, extents[0].first << OFFSET_W)[0] == OK, "rebuilt level-1 keys do not map")

    # rights, wrap and faults
    wrap = Extent(10, 20, (1 << MEDIA_BASE_W) - 2, 0, 1, 1, 5)
    expect(wrap.media(13) == 1, "media granule does not wrap")
    table = Table()
    firmware = Firmware(table)
    firmware.program(0, [wrap])
    expect(table.translate(0, REQ, 12 << OFFSET_W)[0] == VIOLATION, "read of a write-only extent passes")
    expect(table.translate(0, RWD, 13 << OFFSET_W) == (OK, 1 << OFFSET_W), "wrapped write is wrong")
    expect(table.counts_wdis(0, RWD, 13 << OFFSET_W), "write-disabled write is not counted")
    firmware.flip(0, 0, 1 << 5)
    firmware.entry(0, 0, wrap)
    expect(table.translate(0, RWD, 13 << OFFSET_W) == (OK, 1 << OFFSET_W), "single table error not corrected")
    firmware.flip(0, 0, 1 << 1 | 1 << 33)
    firmware.entry(0, 0, wrap)
    expect(table.translate(0, RWD, 13 << OFFSET_W)[0] == UNCORRECTED, "double table error not reported")
    firmware.entry(0, 0, wrap)
    firmware.flip(FLIP_INDEX, 0, 1 << 40)
    firmware.command(OP_WRITE_KEY, 0, 0, 10)
    expect(table.translate(0, RWD, 13 << OFFSET_W)[0] == UNCORRECTED, "key parity error not reported")
    expect(table.execute(OP_NONE, 0, 0, 0)[0], "op 7 is not refused")

    # records keep their fields
    record = header_record(0xF_FFFF_FFFF_FFFF, 0xA, (UNCORRECTED, 0), (OK, (1 << 46) - 1), 3, 4)
    expect(len(f"{record:x}") <= RECORD_HEX and record >> 188 == KIND_HEADER, "header record too wide")
    expect(record >> 58 & ((1 << 46) - 1) == 0 and record >> 106 & ((1 << 46) - 1) == (1 << 46) - 1,
           "header record fields overlap")

    # every case builds
    for number, (name, build) in enumerate(CASES.items()):
        try:
            build(number)
        except (ValueError, IndexError) as error:
            expect(False, f"case {name} does not build: {error}")

    print(f"self-test {'passed' if not failures else 'FAILED'} ({failures} failures)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the extent translation cache.")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--generate", metavar="FOLDER", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.self_test and not self_test():
        return 1
    if arguments.generate:
        generate(arguments.generate, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
