#!/usr/bin/env python3
import argparse
import collections
import random
import sys

# SIZES
LINE_BYTES = 64
PAGE_LINES = 8
SLICES = 4
MAX_LINES = 144
PREFETCH_PAGES = 2


def pages_for(banks):
    return 128 * banks


def slice_of(page, line):
    return (page + line) % SLICES


def slice_index(page, line):
    return 2 * page + (line >> 2)


def bank_of(page, line, banks):
    return slice_index(page, line) % banks


def is_east(slice_number):
    return slice_number in (1, 3)


def lines_for(length):
    return (length + LINE_BYTES - 1) // LINE_BYTES


def last_keep(length):
    count = length - LINE_BYTES * (lines_for(length) - 1)
    return (1 << count) - 1


# PAGE ALLOCATOR

class PageAllocator:

    def __init__(self, pages):
        self.pages = pages
        self.reset()

    def reset(self):
        self.free_map = (1 << self.pages) - 1
        self.granted = set()
        self.tie_port = 0

    def free_count(self):
        return bin(self.free_map).count("1")

    def lowest(self):
        return (self.free_map & -self.free_map).bit_length() - 1

    def highest(self):
        return self.free_map.bit_length() - 1

    def grant(self, want0, want1):
        picks = [None, None]
        if self.free_map == 0:
            return picks
        low = self.lowest()
        high = self.highest()
        if want0 and want1 and low == high:
            picks[self.tie_port] = low
            self.tie_port ^= 1
        else:
            if want0:
                picks[0] = low
            if want1 and not (want0 and high == low):
                picks[1] = high
        for page in picks:
            if page is None:
                continue
            assert page not in self.granted, "page %d granted twice" % page
            self.granted.add(page)
            self.free_map &= ~(1 << page)
        return picks

    def free(self, pages):
        for page in pages:
            assert page in self.granted, "page %d freed while free" % page
            self.granted.discard(page)
            self.free_map |= 1 << page


# PACKET-LEVEL REFERENCE

class ReferenceBuffer:

    def __init__(self, banks=4):
        self.banks = banks
        self.allocator = PageAllocator(pages_for(banks))
        self.reset()

    def reset(self):
        self.allocator.reset()
        self.memory = {}
        self.rows = {}
        self.counts = [0] * pages_for(self.banks)
        self.busy = collections.Counter()
        self.waiting_free = []
        self.control = 0
        self.status = 0
        self.counters = {"corrected": 0, "uncorrectable": 0, "oversize": 0, "framing": 0}
        self.prefetch = [collections.deque(), collections.deque()]
        self.open_packet = [None, None]
        self.published = [collections.deque(), collections.deque()]
        self.refill()

    def refill(self):
        # each port holds two pages in its write engine and one more offered by the allocator
        while True:
            want = [len(self.prefetch[p]) < PREFETCH_PAGES + 1 for p in (0, 1)]
            if not any(want):
                return
            picks = self.allocator.grant(*want)
            if picks == [None, None]:
                return
            for port in (0, 1):
                if picks[port] is not None:
                    self.prefetch[port].append(picks[port])

    def free_pages(self):
        return self.allocator.free_count()

    # write side

    def drop(self, port, kind):
        packet = self.open_packet[port]
        self.open_packet[port] = None
        self.allocator.free(packet["pages"])
        self.counters[kind] += 1
        self.status |= 1 << (2 if kind == "oversize" else 3)
        self.refill()

    def write_beat(self, port, data, keep, last, first):
        packet = self.open_packet[port]

        if first and packet is not None and packet["lines"] != "discard":
            self.drop(port, "framing")
            packet = None
        if packet is not None and packet["lines"] == "discard":
            if not first:
                return None
            packet = None
        if packet is None:
            if not first:
                return None
            packet = {"lines": 0, "pages": [], "keep": 0}
            self.open_packet[port] = packet

        if packet["lines"] == MAX_LINES:
            self.drop(port, "oversize")
            self.open_packet[port] = {"lines": "discard"}
            return None

        line = packet["lines"]
        if line % PAGE_LINES == 0:
            if not self.prefetch[port]:
                raise RuntimeError("write port %d has no page" % port)
            packet["pages"].append(self.prefetch[port].popleft())
            self.refill()
        page = packet["pages"][-1]
        self.memory[(page, line % PAGE_LINES)] = (data, self.control & 3)
        packet["lines"] += 1

        if not last:
            return None
        ones = bin(keep).count("1")
        assert keep == (1 << ones) - 1 and ones > 0, "tkeep not contiguous"
        length = LINE_BYTES * (packet["lines"] - 1) + ones
        handle = packet["pages"][0]
        self.rows[handle] = (packet["pages"], length)
        self.counts[handle] = 1
        self.open_packet[port] = None
        self.published[port].append((handle, length))
        return handle, length

    # references

    def update(self, raises=(), releases=()):
        for handle in raises:
            self.counts[handle] = (self.counts[handle] + 1) % 16
        for handle in releases:
            self.counts[handle] = (self.counts[handle] - 1) % 16
            if self.counts[handle] == 0:
                self.waiting_free.append(handle)
        self.run_free()

    def run_free(self):
        still = []
        for handle in self.waiting_free:
            if self.busy[handle]:
                still.append(handle)
                continue
            pages, _ = self.rows.pop(handle)
            self.allocator.free(pages)
        self.waiting_free = still
        self.refill()

    # read side

    def start_read(self, handle):
        self.busy[handle] += 1
        pages, length = self.rows[handle]
        lines = []
        for k in range(lines_for(length)):
            data, injected = self.memory[(pages[k // PAGE_LINES], k % PAGE_LINES)]
            last = k == lines_for(length) - 1
            keep = last_keep(length) if last else (1 << LINE_BYTES) - 1
            uncorrectable = bool(injected & 2)
            corrected = bool(injected & 1) and not uncorrectable
            if corrected:
                self.counters["corrected"] += 1
                self.status |= 1
            if uncorrectable:
                self.counters["uncorrectable"] += 1
                self.status |= 2
            lines.append((data, keep, last, uncorrectable))
        return lines

    def finish_read(self, handle):
        self.busy[handle] -= 1
        self.run_free()


# CYCLE-LEVEL THROUGHPUT MODEL

class Config:

    def __init__(self, **values):
        self.banks = 4
        self.write_credits = 3
        self.read_credits = 3
        self.prefetch_pages = PREFETCH_PAGES
        self.west_write_loop = 5
        self.east_write_loop = 6
        self.read_loop = 5
        self.egress_slots = 16
        self.credit_input = 2
        self.refill_latency = 3
        self.row_latency = 4
        self.publish_latency = 3
        self.free_latency = 4
        self.warmup = 3000
        self.window = 20000
        self.fill_pages = 200
        self.same_port = False
        self.writes_only = False
        self.__dict__.update(values)


class Access:
    __slots__ = ("kind", "port", "bank", "arrival", "issue", "item", "tag")

    def __init__(self, kind, port, bank, arrival, issue, item, tag=0):
        self.kind = kind
        self.port = port
        self.bank = bank
        self.arrival = arrival
        self.issue = issue
        self.item = item
        self.tag = tag


class ThroughputModel:

    def __init__(self, config, sizes, seed):
        self.config = config
        self.sizes = sizes
        self.random = random.Random(seed)
        self.allocator = PageAllocator(pages_for(config.banks))
        self.events = collections.defaultdict(list)
        self.now = 0

        self.write_queue = [[collections.deque() for _ in range(2)] for _ in range(SLICES)]
        self.read_queue = [[collections.deque() for _ in range(2)] for _ in range(SLICES)]
        self.read_tie = [[0] * config.banks for _ in range(SLICES)]
        self.write_tie = [[0] * config.banks for _ in range(SLICES)]

        self.writers = [self.new_writer(port) for port in (0, 1)]
        self.readers = [self.new_reader(port) for port in (0, 1)]
        self.published = [collections.deque(), collections.deque()]
        self.free_queue = collections.deque()
        self.free_busy_until = 0

        self.pages_in_use = 0
        self.max_late = 0
        self.max_buffer = 0
        self.measure = False
        self.reading = False

    def at(self, cycle, action, *arguments):
        self.events[cycle].append((action, arguments))

    # write engine

    def new_writer(self, port):
        return {
            "port": port,
            "credits": [self.config.write_credits] * SLICES,
            "pages": collections.deque(),
            "refills": 0,
            "packet": None,
            "lines": 0,
        }

    def next_packet(self):
        length = self.sizes(self.random)
        return {"length": length, "lines": lines_for(length), "issued": 0,
                "committed": 0, "pages": []}

    def write_credit(self, writer, slice_number):
        writer["credits"][slice_number] += 1

    def page_arrives(self, writer, page):
        writer["pages"].append(page)
        writer["refills"] -= 1

    def allocate(self):
        want = []
        for writer in self.writers:
            held = len(writer["pages"]) + writer["refills"]
            want.append(held < self.config.prefetch_pages)
        if not any(want):
            return
        picks = self.allocator.grant(*want)
        for writer, page in zip(self.writers, picks):
            if page is None:
                continue
            writer["refills"] += 1
            self.pages_in_use += 1
            self.at(self.now + self.config.refill_latency, self.page_arrives, writer, page)

    def write_issue(self, writer):
        if writer["packet"] is None:
            writer["packet"] = self.next_packet()
        packet = writer["packet"]
        line = packet["issued"]

        if line % PAGE_LINES == 0 and len(packet["pages"]) == line // PAGE_LINES:
            if not writer["pages"]:
                return
            page = writer["pages"][0]
        else:
            page = packet["pages"][-1]
        slice_number = slice_of(page, line % PAGE_LINES)
        if writer["credits"][slice_number] == 0:
            return

        if len(packet["pages"]) == line // PAGE_LINES:
            packet["pages"].append(writer["pages"].popleft())
        writer["credits"][slice_number] -= 1
        delay = 2 if is_east(slice_number) else 1
        bank = bank_of(page, line % PAGE_LINES, self.config.banks)
        access = Access("write", writer["port"], bank, self.now + delay, self.now, packet)
        self.at(self.now + delay, self.write_queue[slice_number][writer["port"]].append, access)
        packet["issued"] += 1
        if self.measure:
            writer["lines"] += 1
        if packet["issued"] == packet["lines"]:
            writer["packet"] = None

    def commit(self, access, slice_number):
        writer = self.writers[access.port]
        if is_east(slice_number):
            back = self.config.east_write_loop - 3
        else:
            back = self.config.west_write_loop - 2
        self.at(self.now + back, self.write_credit, writer, slice_number)
        packet = access.item
        packet["committed"] += 1
        if packet["committed"] == packet["lines"]:
            queue = self.published[access.port if self.config.same_port else 0]
            self.at(self.now + self.config.publish_latency, queue.append, packet)

    # read engine

    def new_reader(self, port):
        return {
            "port": port,
            "credits": [self.config.read_credits] * SLICES,
            "egress": 0,
            "current": None,
            "next": None,
            "tag": 0,
            "arrived": {},
            "depart_tag": 0,
            "last_departure": -1,
            "lines": 0,
        }

    def egress_credit(self, reader):
        reader["egress"] += 1

    def read_credit(self, reader, slice_number):
        reader["credits"][slice_number] += 1

    def row_ready(self, read):
        read["ready"] = True

    def read_accept(self, reader):
        queue = self.published[reader["port"] if self.config.same_port else 0]
        if reader["next"] is not None or not queue or not self.reading:
            return
        packet = queue.popleft()
        read = {"packet": packet, "issued": 0, "granted": 0, "ready": False}
        if self.config.writes_only:
            read["granted"] = packet["lines"]
            self.free_queue.append(read)
            return
        reader["next"] = read
        self.at(self.now + self.config.row_latency, self.row_ready, read)

        # the queue manager drops its reference once the request has transferred
        self.free_queue.append(read)

    def read_issue(self, reader):
        if reader["current"] is None:
            if reader["next"] is None or not reader["next"]["ready"]:
                return
            reader["current"] = reader["next"]
            reader["next"] = None
        read = reader["current"]
        packet = read["packet"]
        line = read["issued"]
        page = packet["pages"][line // PAGE_LINES]
        slice_number = slice_of(page, line % PAGE_LINES)
        if reader["egress"] == 0 or reader["credits"][slice_number] == 0:
            return

        reader["egress"] -= 1
        reader["credits"][slice_number] -= 1
        bank = bank_of(page, line % PAGE_LINES, self.config.banks)
        access = Access("read", reader["port"], bank, self.now + 1, self.now, read, reader["tag"])
        reader["tag"] += 1
        self.at(self.now + 1, self.read_queue[slice_number][reader["port"]].append, access)
        read["issued"] += 1
        if read["issued"] == packet["lines"]:
            reader["current"] = None

    def read_grant(self, access, slice_number):
        reader = self.readers[access.port]
        self.at(self.now + self.config.read_loop - 2, self.read_credit, reader, slice_number)
        access.item["granted"] += 1
        self.at(self.now + 6, self.read_arrive, reader, access)

    def read_arrive(self, reader, access):
        access.arrival = self.now
        reader["arrived"][access.tag] = access

    def read_depart(self, reader):
        waiting = len(reader["arrived"])
        self.max_buffer = max(self.max_buffer, waiting)
        access = reader["arrived"].get(reader["depart_tag"])
        if access is None or access.arrival == self.now:
            return
        del reader["arrived"][reader["depart_tag"]]
        late = self.now - (access.issue + 9)
        self.max_late = max(self.max_late, late)
        reader["depart_tag"] += 1
        if self.measure:
            reader["lines"] += 1

        # egress takes the line at the next edge and its credit is usable two edges after the pulse
        self.at(self.now + 2 + self.config.credit_input, self.egress_credit, reader)

    # free engine

    def free_step(self):
        if not self.free_queue or self.now < self.free_busy_until:
            return
        read = self.free_queue[0]
        packet = read["packet"]
        if read["granted"] < packet["lines"]:
            return
        self.free_queue.popleft()
        pages = packet["pages"]
        cycles = (len(pages) + 1) // 2
        self.free_busy_until = self.now + cycles
        for i in range(0, len(pages), 2):
            group = pages[i:i + 2]
            self.at(self.now + self.config.free_latency + i // 2, self.release_pages, group)

    def release_pages(self, pages):
        self.allocator.free(pages)
        self.pages_in_use -= len(pages)

    # slice arbitration

    def arbitrate(self, slice_number):
        banks = self.config.banks
        taken = [False] * banks

        heads = []
        for port in (0, 1):
            queue = self.read_queue[slice_number][port]
            if queue and queue[0].arrival < self.now:
                heads.append(queue[0])
        by_bank = collections.defaultdict(list)
        for access in heads:
            by_bank[access.bank].append(access)
        for bank, group in by_bank.items():
            winner = self.pick(group, self.read_tie[slice_number], bank)
            taken[bank] = True
            self.read_queue[slice_number][winner.port].popleft()
            self.read_grant(winner, slice_number)

        heads = []
        for port in (0, 1):
            queue = self.write_queue[slice_number][port]
            if queue and queue[0].arrival < self.now and not taken[queue[0].bank]:
                heads.append(queue[0])
        by_bank = collections.defaultdict(list)
        for access in heads:
            by_bank[access.bank].append(access)
        for bank, group in by_bank.items():
            winner = self.pick(group, self.write_tie[slice_number], bank)
            self.write_queue[slice_number][winner.port].popleft()
            self.commit(winner, slice_number)

    @staticmethod
    def pick(group, tie, bank):
        if len(group) == 1:
            return group[0]
        first, second = group
        if first.arrival != second.arrival:
            return first if first.arrival < second.arrival else second
        winner = first if first.port == tie[bank] else second
        tie[bank] ^= 1
        return winner

    # run

    def step(self):
        for action, arguments in self.events.pop(self.now, ()):
            action(*arguments)
        for slice_number in range(SLICES):
            self.arbitrate(slice_number)
        self.allocate()
        for writer in self.writers:
            self.write_issue(writer)
        for reader in self.readers:
            self.read_accept(reader)
            self.read_issue(reader)
            self.read_depart(reader)
        self.free_step()
        self.now += 1

    def run(self):
        for reader in self.readers:
            for slot in range(self.config.egress_slots):
                self.at(slot + self.config.credit_input, self.egress_credit, reader)

        while self.pages_in_use < self.config.fill_pages:
            self.step()
        self.reading = True
        for _ in range(self.config.warmup):
            self.step()
        self.measure = True
        for _ in range(self.config.window):
            self.step()

        rates = [100.0 * w["lines"] / self.config.window for w in self.writers]
        rates += [100.0 * r["lines"] / self.config.window for r in self.readers]
        return rates


# WORKLOADS

def uniform_sizes(low, high):
    return lambda rng: rng.randint(low, high)


def fixed_size(length):
    return lambda rng: length


WORKLOADS = [
    ("uniform 512..9216", uniform_sizes(512, 9216)),
    ("back-to-back 576", fixed_size(576)),
    ("back-to-back 512", fixed_size(512)),
    ("uniform 512..1536", uniform_sizes(512, 1536)),
]


def throughput(config, sizes, seed=1):
    model = ThroughputModel(config, sizes, seed)
    rates = model.run()
    return min(rates), rates, model


def report(config, label):
    if config.writes_only:
        order = "writes only"
    elif config.same_port:
        order = "read port q reads write port q"
    else:
        order = "reads in publication order"
    print("%s: write credits %d, read credits %d, prefetched pages %d, egress slots %d, %s"
          % (label, config.write_credits, config.read_credits, config.prefetch_pages,
             config.egress_slots, order))
    results = {}
    for name, sizes in WORKLOADS:
        low, rates, model = throughput(config, sizes)
        if config.writes_only:
            low = min(rates[:2])
        results[name] = rates
        if config.writes_only:
            reads = "    -     -"
        else:
            reads = "%5.1f %5.1f" % (rates[2], rates[3])
        print("  %-18s wr %5.1f %5.1f  rd %s  min %5.1f  late %d  held %d"
              % (name, rates[0], rates[1], reads, low, model.max_late, model.max_buffer))
        assert model.max_buffer <= 4, "realignment buffer overflow"
    return results


# SELF-TEST

def check_reference():
    buffer = ReferenceBuffer()
    full = (1 << LINE_BYTES) - 1

    # idle buffer keeps four pages prefetched and two offered
    assert buffer.free_pages() == 506

    # lines before the first flag are discarded
    assert buffer.write_beat(0, 1, full, True, False) is None
    assert buffer.free_pages() == 506

    # one-line packet and the length rule
    handle, length = buffer.write_beat(0, 2, 0xFF, True, True)
    assert handle == 0 and length == 8, (handle, length)
    handle, length = buffer.write_beat(1, 3, full, True, True)
    assert handle == 511 and length == 64, (handle, length)

    # framing drop returns the pages
    before = buffer.free_pages()
    for k in range(10):
        buffer.write_beat(0, k, full, False, k == 0)
    buffer.write_beat(0, 99, full, True, True)
    assert buffer.counters["framing"] == 1
    assert buffer.free_pages() == before - 1

    # oversize drop, then 144 lines is kept
    before = buffer.free_pages()
    for k in range(150):
        buffer.write_beat(1, k, full, k == 149, k == 0)
    assert buffer.counters["oversize"] == 1 and buffer.free_pages() == before
    for k in range(144):
        result = buffer.write_beat(1, k, full, k == 143, k == 0)
    assert result[1] == 9216
    big = result[0]

    # raise and release in one cycle, count of one
    buffer.update(raises=[big], releases=[big])
    assert buffer.counts[big] == 1 and big in buffer.rows

    # fifteen references and a read that races the last release
    for _ in range(14):
        buffer.update(raises=[big])
    assert buffer.counts[big] == 15
    lines = buffer.start_read(big)
    assert len(lines) == 144 and lines[-1][2]
    for _ in range(15):
        buffer.update(releases=[big])
    assert big in buffer.rows
    buffer.finish_read(big)
    assert big not in buffer.rows

    # ECC injection as seen on the read port
    buffer.control = 1
    single = buffer.write_beat(0, 7, full, True, True)[0]
    buffer.control = 2
    double = buffer.write_beat(0, 8, full, True, True)[0]
    buffer.control = 0
    assert not buffer.start_read(single)[0][3] and buffer.counters["corrected"] == 1
    assert buffer.start_read(double)[0][3] and buffer.counters["uncorrectable"] == 1

    # last free page with both ports waiting
    allocator = PageAllocator(4)
    assert allocator.grant(True, True) == [0, 3]
    assert allocator.grant(True, True) == [1, 2]
    allocator.free([1])
    assert allocator.grant(True, True) == [1, None]
    allocator.free([2])
    assert allocator.grant(True, True) == [None, 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--write-credits", type=int, default=3)
    parser.add_argument("--read-credits", type=int, default=3)
    parser.add_argument("--prefetch", type=int, default=PREFETCH_PAGES)
    arguments = parser.parse_args()

    chosen = dict(write_credits=arguments.write_credits, read_credits=arguments.read_credits,
                  prefetch_pages=arguments.prefetch)

    if arguments.check:
        check_reference()
        failed = []
        for same_port in (False, True):
            results = report(Config(same_port=same_port, **chosen), "check")
            order = ", port q to port q" if same_port else ""
            for name, rates in results.items():
                if min(rates) < 97.0:
                    failed.append("%s%s %.1f%%" % (name, order, min(rates)))
        results = report(Config(writes_only=True, **chosen), "check")
        writes = min(rate for rates in results.values() for rate in rates[:2])
        if writes < 97.0:
            failed.append("writes %.1f%%" % writes)
        if failed:
            print("FAIL below 97%%: %s" % ", ".join(failed))
            return 1
        print("PASS")
        return 0

    report(Config(**chosen), "chosen")
    report(Config(same_port=True, **chosen), "chosen")
    report(Config(write_credits=2), "R2, two write credits")
    report(Config(read_credits=2), "M1, two read credits")
    report(Config(writes_only=True, **chosen), "chosen")
    report(Config(prefetch_pages=1, writes_only=True), "R5, one prefetched page")
    return 0


if __name__ == "__main__":
    sys.exit(main())
