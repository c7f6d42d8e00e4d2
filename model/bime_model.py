"""Transaction-level reference model of the bime block"""

from collections import deque

READ_SHARED = 0
READ_OWN = 1
EVICT = 2
BAD_OPCODE = 3

INVALID = 0
SHARED = 1
EXCLUSIVE = 2

BANKS = 4
SETS = 256
WAYS = 8
HOSTS = 4
PAGE_LINES = 64
SETS_PER_PAGE = 16
WAIT_PLACES = 8
BANK_CREDITS = 4
SLOTS = 4
QUEUE_DEPTH = 8
REQUEST_FIFO_DEPTH = 16
# lk_req takes this many unread requests: the FIFO, its output register and the port's skid buffer
UNREAD_REQUESTS = REQUEST_FIFO_DEPTH + 1 + 2
COUNTER_MAX = 0xFFFF
LINE_MASK = (1 << 512) - 1
BEAT_MASK = (1 << 256) - 1

REG_ID = 0x00
REG_STATUS = 0x04
REG_MIG_SRC = 0x08
REG_MIG_DST = 0x0C
REG_MIG_CPL = 0x10
REG_ERR_FLAGS = 0x14
REG_ERR_PARITY = 0x18
REG_ERR_STRAY = 0x1C
REG_ERR_OPCODE = 0x20
REG_ERR_PROTO = 0x24
REG_INJECT = 0x28
ID_VALUE = 0x42494D45

FLAG_BITS = {"parity": 0, "stray": 1, "opcode": 2, "proto": 3}


# Address fields

def bank_of(line):
    return line & 0x3


def set_of(line):
    return (line >> 2) & 0xFF


def tag_of(line):
    return (line >> 10) & 0xFFFFFF


def page_of(line):
    return line >> 6


def index_of(line):
    return line & 0x3F


def page_line(page, index):
    return (page << 6) | index


def line_of(tag, set_index, bank):
    return (tag << 10) | (set_index << 2) | bank


# Filter entries

def parity(value):
    return bin(value & 0x7FFFFFFF).count("1") & 1


def make_entry(tag, presence, state, nru=0):
    body = (nru << 30) | (state << 28) | (presence << 24) | tag
    return (parity(body) << 31) | body


def entry_fields(entry):
    nru = (entry >> 30) & 1
    state = (entry >> 28) & 3
    presence = (entry >> 24) & 0xF
    tag = entry & 0xFFFFFF
    return nru, state, presence, tag


def parity_good(entry):
    return parity(entry) == (entry >> 31) & 1


def with_good_parity(entry):
    body = entry & 0x7FFFFFFF
    return (parity(body) << 31) | body


def hosts_in(presence):
    return [host for host in range(HOSTS) if presence >> host & 1]


def fields_differ(old, new):
    return (old & 0x7FFFFFFF) != (new & 0x7FFFFFFF)


class Memory:
    """Memory controller: host pages are translated, physical writes are not"""

    def __init__(self):
        self.frames = {}
        self.remap_table = {}

    @staticmethod
    def initial(physical_line):
        value = 0
        for word in range(8):
            value |= (((physical_line << 3) | word) * 0x9E3779B97F4A7C15 & (1 << 64) - 1) << (64 * word)
        return value

    def physical(self, host_line):
        page = page_of(host_line)
        frame = self.remap_table.get(page, page)
        return page_line(frame, index_of(host_line))

    def read(self, host_line):
        physical_line = self.physical(host_line)
        return self.frames.get(physical_line, self.initial(physical_line))

    def read_physical(self, physical_line):
        return self.frames.get(physical_line, self.initial(physical_line))

    def write(self, address, physical, data):
        if not physical:
            address = self.physical(address)
        self.frames[address] = data & LINE_MASK

    def host_write(self, host_line, data):
        self.write(host_line, False, data)

    def remap(self, source_page, destination_frame):
        self.remap_table[source_page] = destination_frame


class Request:
    def __init__(self, host, op, ident, line):
        self.host = host
        self.op = op
        self.ident = ident
        self.line = line
        self.age = None


class TrackerEntry:
    def __init__(self, host, line, slot):
        self.host = host
        self.line = line
        self.slot = slot


class Slot:
    def __init__(self, source, destination):
        self.source = source
        self.destination = destination
        self.step = "walk"
        self.walked = [0] * BANKS
        self.pending = [None] * BANKS
        self.merged = {}
        self.drained = 0


class Bime:
    """The block as seen at its ports; tests drive hosts, link and registers by method calls"""

    def __init__(self, tracker_depth=32, memory=None):
        if not 16 <= tracker_depth <= 32:
            raise ValueError("TRACKER_DEPTH must lie in 16..32")
        self.tracker_depth = tracker_depth
        self.memory = memory if memory is not None else Memory()
        self.mc_wr_ready = True
        self.mclk_in_reset = False
        self.lclk_in_reset = False
        self.mig_source = 0
        self.mig_destination = 0
        self.mig_refused = False
        self.events = []
        self.clear_mclk_state()

    # Reset of the mclk domain

    def clear_mclk_state(self):
        self.filter = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.tracker = [None] * self.tracker_depth
        self.pools = [0] * BANKS
        self.outstanding = set()
        self.beat = None
        self.fifo = deque()
        self.inflight = []
        self.next_age = 0
        self.write_queue = deque()
        self.commands = deque()
        self.held_command = None
        self.slots = [None] * SLOTS
        self.completions = deque()
        self.counts = {"parity": 0, "stray": 0, "opcode": 0, "proto": 0}
        self.flags = 0
        self.inject = False

    def assert_mclk_reset(self):
        self.mclk_in_reset = True
        self.clear_mclk_state()

    def release_mclk_reset(self):
        self.mclk_in_reset = False

    def assert_lclk_reset(self):
        self.lclk_in_reset = True

    def release_lclk_reset(self):
        self.lclk_in_reset = False

    def cfg_reset(self):
        self.mig_source = 0
        self.mig_destination = 0
        self.mig_refused = False

    # Ports

    def request(self, host, op, ident, line):
        if self.mclk_in_reset or self.lclk_in_reset:
            return False
        if len(self.fifo) >= UNREAD_REQUESTS:
            return False
        self.fifo.append(Request(host, op, ident, line))
        return True

    def response_beat(self, tag, dirty, last, data=0):
        if self.mclk_in_reset or self.lclk_in_reset:
            return False
        if self.beat is not None:
            first_tag, first_data, stray = self.beat
            self.beat = None
            if not stray:
                self.finish_snoop(first_tag, True, first_data | (data & BEAT_MASK) << 256)
        elif tag not in self.outstanding:
            self.count("stray")
            if dirty and not last:
                self.beat = (tag, 0, True)
        elif dirty and last:
            self.count("proto")
            self.finish_snoop(tag, False, 0)
        elif dirty:
            self.beat = (tag, data & BEAT_MASK, False)
        else:
            self.finish_snoop(tag, False, 0)
        return True

    def respond_clean(self, tag):
        return self.response_beat(tag, 0, 1)

    def respond_dirty(self, tag, data):
        self.response_beat(tag, 1, 0, data & BEAT_MASK)
        return self.response_beat(tag, 1, 1, data >> 256)

    # Register port

    def reg_read(self, address):
        address &= 0xFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if self.mclk_in_reset:
            return None
        if address == REG_MIG_SRC:
            return self.mig_source
        if address == REG_MIG_DST:
            return int(self.mig_refused) << 31 | self.mig_destination
        if address == REG_MIG_CPL:
            if not self.completions:
                return 0
            source = self.completions.popleft()
            return 1 << 31 | source
        if address == REG_ERR_FLAGS:
            return self.flags
        if address == REG_ERR_PARITY:
            return self.counts["parity"]
        if address == REG_ERR_STRAY:
            return self.counts["stray"]
        if address == REG_ERR_OPCODE:
            return self.counts["opcode"]
        if address == REG_ERR_PROTO:
            return self.counts["proto"]
        if address == REG_INJECT:
            return int(self.inject)
        return 0

    def reg_write(self, address, value):
        """Returns False while the access waits for its acknowledge"""
        address &= 0xFC
        if address in (REG_ID, REG_STATUS):
            return True
        if self.mclk_in_reset:
            return False
        if address == REG_MIG_SRC:
            self.mig_source = value & 0xFFFFFFF
        elif address == REG_MIG_DST:
            # One command may wait outside a full queue, and a write behind it is refused
            self.mig_destination = value & 0xFFFFFFF
            command = (self.mig_source, self.mig_destination)
            self.mig_refused = self.held_command is not None
            if not self.mig_refused and len(self.commands) < QUEUE_DEPTH:
                self.commands.append(command)
            elif not self.mig_refused:
                self.held_command = command
        elif address == REG_ERR_FLAGS:
            self.flags &= ~value & 0xF
        elif address == REG_ERR_PARITY:
            self.counts["parity"] = 0
        elif address == REG_ERR_STRAY:
            self.counts["stray"] = 0
        elif address == REG_ERR_OPCODE:
            self.counts["opcode"] = 0
        elif address == REG_ERR_PROTO:
            self.counts["proto"] = 0
        elif address == REG_INJECT:
            self.inject = bool(value & 1)
        return True

    def status(self):
        value = int(self.lclk_in_reset) << 1
        if self.mclk_in_reset:
            return value | 1
        busy = sum(1 << slot for slot in range(SLOTS) if self.slots[slot] is not None)
        value |= busy << 2
        value |= len(self.commands) << 6
        value |= len(self.completions) << 10
        value |= 1 << 14
        return value

    def migrate(self, source, destination):
        self.reg_write(REG_MIG_SRC, source)
        return self.reg_write(REG_MIG_DST, destination)

    # Errors

    def count(self, kind):
        self.counts[kind] = min(self.counts[kind] + 1, COUNTER_MAX)
        self.flags |= 1 << FLAG_BITS[kind]

    def check_parity(self, row):
        for entry in row:
            if entry_fields(entry)[1] != INVALID and not parity_good(entry):
                self.count("parity")

    # Settling

    def run(self):
        if self.mclk_in_reset:
            return
        progress = True
        while progress:
            progress = False
            progress |= self.read_fifo()
            self.manage_credits()
            progress |= self.lookups()
            progress |= self.take_commands()
            self.manage_credits()
            progress |= self.walks()
            progress |= self.slot_steps()
            progress |= self.drain_writes()

    def read_fifo(self):
        moved = False
        while self.fifo and len(self.inflight) < WAIT_PLACES:
            request = self.fifo.popleft()
            request.age = self.next_age
            self.next_age += 1
            if request.op == BAD_OPCODE:
                self.count("opcode")
            self.inflight.append(request)
            moved = True
        return moved

    # Tracker and credits

    def allocated(self):
        return sum(1 for entry in self.tracker if entry is not None)

    def line_under_recall(self, line):
        return any(entry is not None and entry.line == line for entry in self.tracker)

    def page_busy(self, page):
        return any(slot is not None and slot.source == page for slot in self.slots)

    def request_ready(self, request):
        for older in self.inflight:
            if older is request:
                break
            if older.line == request.line:
                return False
        if self.line_under_recall(request.line):
            return False
        return not self.page_busy(page_of(request.line))

    def bank_active(self, bank):
        for slot in self.slots:
            if slot is not None and slot.step == "walk" and slot.pending[bank]:
                return True
        for request in self.inflight:
            if request.op != BAD_OPCODE and bank_of(request.line) == bank and self.request_ready(request):
                return True
        return False

    def manage_credits(self):
        spare = self.tracker_depth - self.allocated() - sum(self.pools)
        active = [self.bank_active(bank) for bank in range(BANKS)]
        for bank in range(BANKS):
            if not active[bank]:
                spare += self.pools[bank]
                self.pools[bank] = 0
        for bank in range(BANKS):
            if active[bank]:
                taken = min(BANK_CREDITS - self.pools[bank], spare)
                self.pools[bank] += taken
                spare -= taken

    def allocate_snoop(self, bank, host, line, slot):
        self.pools[bank] -= 1
        tag = self.tracker.index(None)
        self.tracker[tag] = TrackerEntry(host, line, slot)
        self.outstanding.add(tag)
        self.events.append(("snp", tag, host, line))

    def finish_snoop(self, tag, dirty, data):
        self.outstanding.discard(tag)
        entry = self.tracker[tag]
        if not dirty:
            self.tracker[tag] = None
        elif entry.slot is not None:
            self.slots[entry.slot].merged[index_of(entry.line)] = data
            self.tracker[tag] = None
        else:
            self.write_queue.append({"address": entry.line, "physical": False, "data": data,
                                     "tag": tag, "slot": None})

    # Requests

    def lookups(self):
        progress = False
        for request in list(self.inflight):
            if not self.request_ready(request):
                continue
            if request.op == BAD_OPCODE:
                done = True
            else:
                done = self.lookup(request)
                if done is None:
                    continue
                progress = True
            if done:
                self.inflight.remove(request)
                self.events.append(("cpl", request.host, request.ident))
                progress = True
        return progress

    def lookup(self, request):
        """True: completed; False: recalled and waiting; None: too few credits, nothing written"""
        bank = bank_of(request.line)
        set_index = set_of(request.line)
        row = self.filter[bank][set_index]
        tag = tag_of(request.line)
        host_bit = 1 << request.host
        new_row = list(row)
        snoops = []
        waits = False
        accessed = None

        # hit or miss
        hit = None
        for way in range(WAYS):
            nru, state, presence, entry_tag = entry_fields(row[way])
            if state != INVALID and entry_tag == tag:
                hit = way
                break

        if hit is not None:
            accessed = hit
            nru, state, presence, _ = entry_fields(row[hit])
            others = presence & ~host_bit
            if request.op == READ_SHARED:
                if state == SHARED:
                    presence |= host_bit
                elif others:
                    snoops = [(host, request.line) for host in hosts_in(others)]
                    presence &= ~others
                    waits = True
            elif request.op == READ_OWN:
                if others:
                    snoops = [(host, request.line) for host in hosts_in(others)]
                    presence &= ~others
                    waits = True
                else:
                    presence = host_bit
                    state = EXCLUSIVE
            else:
                presence &= ~host_bit
            new_row[hit] = make_entry(tag, presence, state, nru) if presence else 0
        elif request.op != EVICT:
            valid = [entry_fields(entry)[1] != INVALID for entry in row]
            if not all(valid):
                accessed = valid.index(False)
            else:
                accessed = 0
                for way in range(WAYS):
                    if entry_fields(row[way])[0]:
                        accessed = way
                        break
                victim_presence, victim_tag = entry_fields(row[accessed])[2:]
                victim_line = line_of(victim_tag, set_index, bank)
                snoops = [(host, victim_line) for host in hosts_in(victim_presence)]
            state = SHARED if request.op == READ_SHARED else EXCLUSIVE
            new_row[accessed] = make_entry(tag, host_bit, state)

        if len(snoops) > self.pools[bank]:
            return None
        self.check_parity(row)

        # Only a lookup that changes its way's state or presence writes the row, NRU bits included.
        # A write for every lookup would take the bank's single SRAM port from the next lookup.
        if accessed is not None and fields_differ(row[accessed], new_row[accessed]):
            self.write_row(bank, set_index, new_row, accessed)

        for host, line in snoops:
            self.allocate_snoop(bank, host, line, None)
        return not waits

    def write_row(self, bank, set_index, row, accessed):
        if entry_fields(row[accessed])[1] != INVALID:
            row[accessed] &= ~(1 << 30)
            if not any(entry_fields(entry)[1] != INVALID and entry_fields(entry)[0] for entry in row):
                for way in range(WAYS):
                    if way != accessed and entry_fields(row[way])[1] != INVALID:
                        row[way] |= 1 << 30

        row = [with_good_parity(entry) for entry in row]
        if self.inject and entry_fields(row[accessed])[1] != INVALID:
            row[accessed] ^= 1 << 31
            self.inject = False
        self.filter[bank][set_index] = row

    # Page migration

    def take_commands(self):
        progress = False
        while self.commands and None in self.slots:
            source, destination = self.commands[0]
            clash = any(slot is not None and (slot.source == source or slot.destination == destination)
                        for slot in self.slots)
            if clash:
                break
            self.commands.popleft()
            self.slots[self.slots.index(None)] = Slot(source, destination)
            if self.held_command is not None:
                self.commands.append(self.held_command)
                self.held_command = None
            progress = True
        return progress

    def walks(self):
        progress = False
        for number, slot in enumerate(self.slots):
            if slot is None or slot.step != "walk":
                continue
            tag = slot.source >> 4
            for bank in range(BANKS):
                # A walk record takes the credits its bank holds, lowest hosts first, and keeps
                # the other holders until more credits come
                if slot.pending[bank]:
                    line, holders = slot.pending[bank]
                    while holders and self.pools[bank] > 0:
                        self.allocate_snoop(bank, holders.pop(0), line, number)
                        progress = True
                    if holders:
                        continue
                    slot.pending[bank] = None
                while slot.walked[bank] < SETS_PER_PAGE and not slot.pending[bank]:
                    set_index = (slot.source & 0xF) << 4 | slot.walked[bank]
                    row = self.filter[bank][set_index]
                    holders = []
                    found = None
                    for way in range(WAYS):
                        nru, state, presence, entry_tag = entry_fields(row[way])
                        if state != INVALID and entry_tag == tag:
                            found = way
                            holders = hosts_in(presence)
                            break
                    self.check_parity(row)
                    if found is not None:
                        new_row = list(row)
                        new_row[found] = 0
                        self.filter[bank][set_index] = [with_good_parity(entry) for entry in new_row]
                        line = line_of(tag, set_index, bank)
                        holders = sorted(holders)
                        while holders and self.pools[bank] > 0:
                            self.allocate_snoop(bank, holders.pop(0), line, number)
                        if holders:
                            slot.pending[bank] = (line, holders)
                    slot.walked[bank] += 1
                    progress = True
            if all(count == SETS_PER_PAGE for count in slot.walked) and not any(slot.pending):
                slot.step = "wait"
                progress = True
        return progress

    def slot_steps(self):
        progress = False
        for number, slot in enumerate(self.slots):
            if slot is None:
                continue
            if slot.step == "wait":
                own = any(entry is not None and entry.slot == number for entry in self.tracker)
                other = any(entry is not None and entry.slot != number and page_of(entry.line) == slot.source
                            for entry in self.tracker)
                if not own and not other:
                    slot.step = "fill"
                    progress = True
            if slot.step == "fill":
                rows = {}
                for index in range(PAGE_LINES):
                    line = page_line(slot.source, index)
                    self.events.append(("mc_rd", line))
                    data = self.memory.read(line)
                    rows[index] = slot.merged.get(index, data)
                for index in range(PAGE_LINES):
                    self.write_queue.append({"address": page_line(slot.destination, index), "physical": True,
                                             "data": rows[index], "tag": None, "slot": number})
                slot.step = "drain"
                progress = True
            if slot.step == "drain" and slot.drained == PAGE_LINES:
                slot.step = "commit"
                progress = True
            if slot.step == "commit" and len(self.completions) < QUEUE_DEPTH:
                self.events.append(("remap", slot.source, slot.destination))
                self.memory.remap(slot.source, slot.destination)
                self.completions.append(slot.source)
                self.slots[number] = None
                progress = True
        return progress

    def drain_writes(self):
        progress = False
        while self.mc_wr_ready and self.write_queue:
            write = self.write_queue.popleft()
            self.events.append(("mc_wr", write["address"], write["physical"], write["data"]))
            self.memory.write(write["address"], write["physical"], write["data"])
            if write["tag"] is not None:
                self.tracker[write["tag"]] = None
            if write["slot"] is not None:
                self.slots[write["slot"]].drained += 1
            progress = True
        return progress

    # Views for tests

    def entry(self, line):
        row = self.filter[bank_of(line)][set_of(line)]
        for way, entry in enumerate(row):
            nru, state, presence, entry_tag = entry_fields(entry)
            if state != INVALID and entry_tag == tag_of(line):
                return way, state, presence
        return None

    def take_events(self, kind=None):
        taken = [event for event in self.events if kind is None or event[0] == kind]
        self.events = [event for event in self.events if kind is not None and event[0] != kind]
        return taken
