#!/usr/bin/env python3
# Kowhai-LSU reference model

import argparse
import json
import sys
from pathlib import Path

GRANULE_BYTES = 16
BANKS = 4
WAYS = 4
SETS = 256
SLOTS = 4
FULL_MASK = 0xFFFF
ADDRESS_MASK = 0xFFFFFFFF
MISS_OVERHEAD = 5
PROBE_OVERHEAD = 9
LATE_OVERHEAD = 13
ALLOCATE_OVERHEAD = 7
ALLOCATE_FLOOR = 7
TAG_WRITE_CYCLES = 2
TRACKER_ENTRIES = 8
BEATS_PER_LINE = 4
STORE_BUFFER_DEPTH = 24
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "reference"
BAD_CASES = CASES.parent / "reference_bad"


class Request:
    def __init__(self, store, addr, be, wdata=0):
        self.store = store
        self.addr = addr & ADDRESS_MASK
        self.be = be & FULL_MASK
        self.wdata = wdata

    # Map each granule the window touches to its enabled bytes
    def granule_masks(self):
        masks = {}
        for lane in range(GRANULE_BYTES):
            if self.be >> lane & 1:
                address = (self.addr + lane) & ADDRESS_MASK
                granule = address >> 4
                masks[granule] = masks.get(granule, 0) | 1 << (address & 15)
        return masks


class Pass:
    def __init__(self, store, granule, mask):
        self.store = store
        self.granule = granule
        self.mask = mask
        self.line = granule >> 2
        self.set = self.line % SETS
        self.tag = self.line // SETS

    def reads_data(self):
        return not self.store or self.mask != FULL_MASK


# Number passes per bank: loads in slot order, then one pass a store granule
def bank_passes(bundle):
    passes = [[] for _ in range(BANKS)]
    for request in bundle:
        if request is not None and not request.store:
            for granule, mask in request.granule_masks().items():
                passes[granule % BANKS].append(Pass(False, granule, mask))
    stores = {}
    for request in bundle:
        if request is not None and request.store:
            for granule, mask in request.granule_masks().items():
                if granule in stores:
                    stores[granule].mask |= mask
                else:
                    stores[granule] = Pass(True, granule, mask)
                    passes[granule % BANKS].append(stores[granule])
    return passes


# Return load data by the in-bundle rules, keyed by (bundle, slot)
def load_results(bundles, memory):
    written = {}
    results = {}
    for index, bundle in enumerate(bundles):
        for slot, request in enumerate(bundle):
            if request is None or request.store:
                continue
            data = 0
            for lane in range(GRANULE_BYTES):
                if request.be >> lane & 1:
                    address = (request.addr + lane) & ADDRESS_MASK
                    data |= written.get(address, memory(address)) << (8 * lane)
            results[(index, slot)] = data

        # Apply stores in slot order so that the higher slot wins
        for request in bundle:
            if request is not None and request.store:
                for lane in range(GRANULE_BYTES):
                    if request.be >> lane & 1:
                        address = (request.addr + lane) & ADDRESS_MASK
                        written[address] = request.wdata >> (8 * lane) & 0xFF
    return results


# Frozen cycles by the freeze rules and the throughput cost model
class Timing:
    def __init__(self, latency, depth=STORE_BUFFER_DEPTH):
        self.latency = latency
        self.depth = depth
        self.tags = {}
        self.lru = {}
        # Bytes written since the line was installed, drained or still buffered
        self.written = {}
        self.entries = [0] * BANKS
        self.passes = [[] for _ in range(BANKS)]
        self.current = [0] * BANKS
        self.held = [None] * BANKS
        self.next_stores = [0] * BANKS
        self.stats = dict(frozen=0, extra_pass_cycles=0, forced_drain_cycles=0,
                          miss_events=0, lines_fetched=0, late_events=0,
                          lines_dropped=0, copybacks=0)

    # Tags and pseudo-LRU

    def ways(self, set_index):
        return self.tags.setdefault(set_index, [None] * WAYS)

    def lookup(self, p):
        for way, entry in enumerate(self.ways(p.set)):
            if entry is not None and entry[0] == p.tag:
                return way
        return None

    # Point each tree bit away from the way just used
    def touch(self, set_index, way):
        bits = self.lru.setdefault(set_index, [0, 0, 0])
        bits[0] = 1 if way < 2 else 0
        bits[1 + way // 2] = 1 - way % 2

    # Walk the tree to a way that is not taken
    def lru_way(self, set_index, taken=()):
        bits = self.lru.setdefault(set_index, [0, 0, 0])
        open_ways = [w not in taken for w in range(WAYS)]
        if bits[0]:
            half = int(open_ways[2] or open_ways[3])
        else:
            half = int(not (open_ways[0] or open_ways[1]))
        upper = bits[1 + half]
        if not open_ways[2 * half + upper]:
            upper = 1 - upper
        return 2 * half + upper

    # Passes

    def hits(self, p):
        way = self.lookup(p)
        if way is None:
            return None
        fetched = self.ways(p.set)[way][1]
        if p.store or fetched or (p.mask & ~self.written.get(p.granule, 0)) == 0:
            return way
        return None

    # Finish a pass: a hit updates the LRU and buffers a store, a miss waits
    def finish(self, bank, p):
        way = self.hits(p)
        if way is None:
            assert self.held[bank] is None, "two missed passes in one bank"
            self.held[bank] = p
            return
        self.touch(p.set, way)
        if p.store:
            self.entries[bank] += 1
            assert self.entries[bank] <= self.depth, "store buffer overflow"
            self.written[p.granule] = self.written.get(p.granule, 0) | p.mask

    def pending_stores(self, bank):
        pending = sum(p.store for p in self.passes[bank][self.current[bank]:])
        held = self.held[bank]
        return pending + (1 if held is not None and held.store else 0)

    def forced(self, bank):
        count = self.entries[bank] + self.pending_stores(bank) + self.next_stores[bank]
        return count > self.depth

    def drain(self, bank):
        if self.entries[bank] > 0:
            self.entries[bank] -= 1

    # Pipeline steps

    # Move E4's last passes to E5 and read the next bundle's pass 0
    def advance(self, passes, following):
        for bank in range(BANKS):
            if not passes[bank] or not passes[bank][0].reads_data():
                self.drain(bank)
            if self.passes[bank]:
                self.finish(bank, self.passes[bank][-1])
            self.passes[bank] = passes[bank]
            self.current[bank] = 0
            self.next_stores[bank] = sum(p.store for p in following[bank])

    # Run extra passes, then forced drains, until every bank is done
    def frozen_cycles(self):
        extra_cycles = max([len(passes) - 1 for passes in self.passes] + [0])
        pass_cycles = 0
        drain_cycles = 0
        while True:
            self.serve_misses()
            extra = [self.current[b] < len(self.passes[b]) - 1 for b in range(BANKS)]
            forced = [self.forced(b) for b in range(BANKS)]
            if not any(extra) and not any(forced):
                break
            if any(extra):
                pass_cycles += 1
            else:
                drain_cycles += 1

            # Each bank finishes a side pass and reads the next, or drains
            for bank in range(BANKS):
                if extra[bank]:
                    k = self.current[bank]
                    self.current[bank] = k + 1

                    # Drain before the push: the entry written at this edge is not in the buffer yet
                    if not self.passes[bank][k + 1].reads_data():
                        self.drain(bank)
                    self.finish(bank, self.passes[bank][k])
                elif forced[bank] and self.entries[bank] == 0:
                    raise RuntimeError("forced drain with an empty store buffer in bank %d" % bank)
                else:
                    self.drain(bank)

        # Charge the step its passes less one, as the cost model does, even where a side pass
        # finished in the first cycle of a miss service has saved the block that cycle
        assert pass_cycles <= extra_cycles
        self.stats["extra_pass_cycles"] += extra_cycles
        self.stats["forced_drain_cycles"] += drain_cycles
        return extra_cycles + drain_cycles

    # Miss service

    def serve_misses(self):
        while any(p is not None for p in self.held):
            self.miss_event()

    def miss_event(self):
        occupancy = max(self.entries)
        first_cycle = [bank for bank in range(BANKS) if self.held[bank] is not None]

        # Banks without a waiting miss finish the side pass on their outputs
        for bank in range(BANKS):
            if self.held[bank] is None:
                k = self.current[bank]
                if k < len(self.passes[bank]) - 1:
                    self.current[bank] = k + 1
                    self.finish(bank, self.passes[bank][k])
        taken = [bank for bank in range(BANKS) if self.held[bank] is not None]

        # Entry 0 is the lowest bank's load waiting in the first frozen cycle, then the other
        # waiting lines; a side pass that missed in that cycle was not waiting in it
        reports = []
        waiting = [(bank, self.held[bank]) for bank in taken]
        loads = [item for item in waiting if item[0] in first_cycle and not item[1].store]
        if loads:
            waiting.remove(loads[0])
            waiting.insert(0, loads[0])
        for bank, p in waiting:
            reports.append((p, False, bank in first_cycle))

        # Probe the unfinished passes of the bundle in E4, one step at a time
        for step in range(WAYS):
            for bank in range(BANKS):
                index = self.current[bank] + step
                if index < len(self.passes[bank]):
                    reports.append((self.passes[bank][index], True, False))

        # Merge the reports into at most eight entries
        entries = []
        for p, probed, first in reports:
            fetch = self.fetches(p, probed)
            keep = probed and self.hits_on_tags(p)
            early = first and not p.store
            match = [entry for entry in entries if entry["line"] == p.line]
            if match:
                if fetch:
                    match[0]["fetch"] = True
                    match[0]["keep"] = False
                match[0]["early"] = match[0]["early"] or early
                continue
            if len(entries) == TRACKER_ENTRIES:
                continue
            entries.append(dict(line=p.line, fetch=fetch, keep=keep, early=early,
                                way=self.lookup(Pass(False, p.line << 2, 0))))

        # Flush, then choose victims in entry order and install
        self.entries = [0] * BANKS
        fetched = 0
        allocated = 0
        self.evictions = 0
        late_read = False
        for number, entry in enumerate(entries):
            if entry["keep"]:
                continue
            if entry["fetch"]:
                fetched += 1
                late_read = late_read or not entry["early"]
            else:
                allocated += 1
            if not self.place(number, entry, entries):
                self.stats["lines_dropped"] += 1

        self.stats["miss_events"] += 1
        self.stats["lines_fetched"] += fetched

        # Choose F from the waiting passes and the lines read
        if fetched:
            if all(p.store for _, p in waiting):
                overhead = LATE_OVERHEAD
            elif late_read:
                overhead = PROBE_OVERHEAD
            else:
                overhead = MISS_OVERHEAD
            if late_read:
                self.stats["late_events"] += 1
            self.stats["frozen"] += overhead + self.latency + BEATS_PER_LINE * fetched
        else:
            self.stats["frozen"] += (ALLOCATE_OVERHEAD + max(occupancy, ALLOCATE_FLOOR)
                                     + TAG_WRITE_CYCLES * (allocated - 1) + self.evictions)

        # After DONE every taken pass reads again; a dropped line misses again
        for bank in taken:
            p = self.held[bank]
            self.held[bank] = None
            self.finish(bank, p)

    # A load fetches unless its line is present and fetched; the probe reads no dirty bits
    def fetches(self, p, probed):
        if p.store:
            return False
        way = self.lookup(p)
        if way is None:
            return True
        if probed:
            return not self.ways(p.set)[way][1]
        return self.hits(p) is None

    def hits_on_tags(self, p):
        way = self.lookup(p)
        return way is not None and (p.store or self.ways(p.set)[way][1])

    # Place one entry: a present line stays in its way, an absent one takes the lowest
    # invalid way, else the pseudo-LRU way, never a way kept or chosen in this service
    def place(self, number, entry, entries):
        set_index = entry["line"] % SETS
        ways = self.ways(set_index)
        if entry["way"] is not None:
            if entry["fetch"] and not ways[entry["way"]][1]:
                ways[entry["way"]][1] = True
            entry["chosen"] = entry["way"]
            self.touch(set_index, entry["way"])
            return True
        taken = set()
        for other_number, other in enumerate(entries):
            if other is entry or other["line"] % SETS != set_index:
                continue
            if other["way"] is not None and not (other["keep"] and number == 0):
                taken.add(other["way"])
            if other.get("chosen") is not None:
                taken.add(other["chosen"])
        free = [w for w in range(WAYS) if w not in taken]
        if not free:
            entry["chosen"] = None
            return False
        invalid = [w for w in free if ways[w] is None]
        way = invalid[0] if invalid else self.lru_way(set_index, taken)

        # Copy back a dirty victim
        if ways[way] is not None:
            self.evictions += 1
            victim = (ways[way][0] * SETS + set_index) << 2
            dirty = [self.written.pop(victim + k, 0) for k in range(BANKS)]
            if any(dirty):
                self.stats["copybacks"] += 1

        line = entry["line"]
        ways[way] = [line // SETS, entry["fetch"]]
        for k in range(BANKS):
            self.written.pop((line << 2) + k, None)
        entry["chosen"] = way
        self.touch(set_index, way)
        return True

    def run(self, bundles):
        steps = [bank_passes(bundle) for bundle in bundles]
        steps.append([[] for _ in range(BANKS)])
        for index, passes in enumerate(steps):
            following = steps[index + 1] if index + 1 < len(steps) else [[] for _ in range(BANKS)]
            self.advance(passes, following)
            cycles = self.frozen_cycles()
            self.stats["frozen"] += cycles
        self.stats["cycles"] = len(bundles) + self.stats["frozen"]
        return self.stats


def run(bundles, memory, latency, depth=STORE_BUFFER_DEPTH):
    """Load data and cycle counts of a list of bundles.

    A bundle is a list of up to four slots, each None or a Request. memory(address)
    gives the L2's byte at an address before the first bundle.
    """
    return load_results(bundles, memory), Timing(latency, depth).run(bundles)


# Test cases

def parse_number(value):
    return int(value, 0) if isinstance(value, str) else value


def parse_case(case):
    bundles = []
    for slots in case["bundles"]:
        bundle = []
        for slot in slots + [None] * (SLOTS - len(slots)):
            if slot is None:
                bundle.append(None)
            else:
                bundle.append(Request(slot.get("store", False), parse_number(slot["addr"]),
                                      parse_number(slot.get("be", FULL_MASK)),
                                      parse_number(slot.get("wdata", 0))))
        bundles.append(bundle)
    fills = {"address": lambda address: address & 0xFF, "zero": lambda address: 0}
    return bundles, fills[case.get("memory", "address")]


def check_case(path):
    case = json.loads(path.read_text())
    bundles, memory = parse_case(case)
    loads, stats = run(bundles, memory, case.get("latency", 30),
                       case.get("store_buffer_depth", STORE_BUFFER_DEPTH))
    failures = []
    expect = case["expect"]
    for load in expect.get("loads", []):
        key = (load["bundle"], load["slot"])
        want = parse_number(load["data"])
        got = loads.get(key)
        if got != want:
            failures.append("bundle %d slot %d: load 0x%032x, expected 0x%032x"
                            % (key[0], key[1], got if got is not None else 0, want))
    for name in ("frozen", "cycles", "miss_events", "lines_fetched", "copybacks",
                 "forced_drain_cycles"):
        if name in expect and stats[name] != expect[name]:
            failures.append("%s %d, expected %d" % (name, stats[name], expect[name]))
    return failures, stats


# A bad case must run and miss at least one of its expectations
def selftest(directory, bad=False):
    paths = sorted(directory.glob("*.json"))
    if not paths:
        print("FAIL: no cases in %s" % directory)
        return 1
    wrong = 0
    for path in paths:
        print("case %s: running" % path.stem, flush=True)
        failures, stats = check_case(path)
        print("  frozen %d, cycles %d, miss events %d, lines fetched %d"
              % (stats["frozen"], stats["cycles"], stats["miss_events"], stats["lines_fetched"]))
        for failure in failures:
            print("  " + failure)
        if bad:
            print("  %s" % ("rejected" if failures else "FAIL: accepted"))
        else:
            print("  %s" % ("FAIL" if failures else "PASS"))
        wrong += bool(failures) != bad
    verdict = "FAIL" if wrong else "PASS"
    if bad:
        print("%s: %d of %d bad cases rejected" % (verdict, len(paths) - wrong, len(paths)))
    else:
        print("%s: %d of %d cases passed" % (verdict, len(paths) - wrong, len(paths)))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Kowhai-LSU reference model")
    parser.add_argument("--selftest", action="store_true", help="check the cases in tests/cases/reference")
    parser.add_argument("--bad", action="store_true",
                        help="with --selftest, check that every case in tests/cases/reference_bad fails")
    parser.add_argument("case", nargs="*", type=Path, help="case files to run")
    args = parser.parse_args()
    if args.selftest:
        return selftest(BAD_CASES, bad=True) if args.bad else selftest(CASES)
    failed = 0
    for path in args.case:
        failures, stats = check_case(path)
        print(path.stem, json.dumps(stats, sort_keys=True))
        for failure in failures:
            print("  " + failure)
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
