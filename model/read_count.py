import random
import statistics
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as cases
import osd_model as model

LATENCY = 4
FAR = 1 << 20

# A word is back one cycle after its read and is looked up in the next one, so the reads
# that it starts can issue two cycles after it was read.
TURN = 2
CLOSE = 2
LANE_PORTS = 6
INSERTS = 2


def f2d_bank(fault):
    return bin(fault).count("1") & 1


def reliability_reads(faults):
    # A reliability word holds 16 faults of one bank, so faults of one word share a read
    return Counter(bank for bank, _ in {(fault & 1, fault >> 5) for fault in faults})


class Search:
    def __init__(self, config, reach, rows_a_cycle=False):
        self.config = config
        self.reach = reach
        self.rows_a_cycle = rows_a_cycle
        self.distance = {}
        self.read = set()
        self.steps = []
        self.rows = set()
        self.columns = set()
        self.overflowed = False

    def step(self, grown, kind):
        faults = {fault for detector in grown for fault in self.config.detector_faults[detector]}
        new = sorted(faults - self.read)
        self.read |= faults
        d2f = Counter(0 if self.rows_a_cycle else detector & 3 for detector in grown)
        f2d = Counter(f2d_bank(fault) for fault in new)
        before = dict(self.distance)
        improved = set()
        for detector in grown:
            for fault in self.config.detector_faults[detector]:
                for other in self.config.fault_detectors[fault]:
                    steps = before[detector] + 1
                    if steps < self.distance.get(other, FAR):
                        self.distance[other] = steps
                        improved.add(other)
        cycles = max(max(d2f.values(), default=0), max(f2d.values(), default=0)) + LATENCY
        self.steps.append({"kind": kind, "d2f": len(grown), "f2d": len(new), "cycles": cycles, "new": new})
        if kind == "search":
            self.rows |= improved | set(grown)
            self.columns |= faults
            self.overflowed |= len(self.rows) > model.ROWS or len(self.columns) > model.COLUMNS
        return sorted(improved)

    def search(self, sources):
        # A claim restarts the search from the new generation
        for detector in sources:
            self.distance[detector] = 0
        frontier = list(sources)
        while True:
            grown = [d for d in frontier if self.distance[d] < self.reach]
            if not grown:
                return
            frontier = self.step(grown, "search")

    def probe(self):
        self.step(sorted(d for d, steps in self.distance.items() if steps == self.reach), "probe")


def totals(search, columns, passes):
    rel = reliability_reads(columns)
    last = search.steps[-1]["new"] if search.steps else []
    tail = max(reliability_reads([f for f in last if f in columns]).values(), default=0)
    return {
        "steps": len(search.steps),
        "d2f": sum(s["d2f"] for s in search.steps),
        "f2d": sum(s["f2d"] for s in search.steps),
        "rel": sum(rel.values()),
        "cycles": sum(s["cycles"] for s in search.steps) + tail,
        "passes": passes,
    }


def revised_reads(config, reach, flipped):
    cluster = model.grow_window(config, reach, flipped, rule="revised")[0]
    search = Search(config, reach)
    overflow_generation = None
    for number, (kind, generation) in enumerate(cluster.generations):
        if kind == "probe":
            search.probe()
        search.search(generation)
        if search.overflowed and overflow_generation is None:
            overflow_generation = number

    # The closing probe, and the search that finds a refused probe generation too large
    if cluster.closed_by in ("probe", "unfit"):
        search.probe()
    if cluster.closed_by == "unfit":
        claimed = set(cluster.claimed)
        refused = sorted(d for d, steps in search.distance.items()
                         if steps == reach + 1 and d in flipped and d not in claimed)
        saved = dict(search.distance), set(search.rows), set(search.columns), search.overflowed
        search.search(refused)
        search.distance, search.rows, search.columns, search.overflowed = saved

    for fault, layer in cluster.layers.items():
        named = [search.distance[d] for d in search.distance if fault in config.detector_faults[d]]
        assert layer == 1 + min(named), "read count search disagrees with the model's layers"

    # Second admission pass when a generation came after the stored lists overflowed
    passes = 0
    if cluster.cut_short and overflow_generation is not None and overflow_generation < len(cluster.generations) - 1:
        passes = 1
        for k in range(1, max(cluster.layers.values(), default=0) + 1):
            grown = [d for d, steps in search.distance.items() if steps == k - 1]
            layer = [f for f, j in cluster.layers.items() if j == k]
            d2f = Counter(d & 3 for d in grown)
            f2d = Counter(f2d_bank(f) for f in layer)
            cycles = max(max(d2f.values(), default=0), max(f2d.values(), default=0)) + LATENCY
            search.steps.append({"kind": "admission", "d2f": len(grown), "f2d": len(layer),
                                 "cycles": cycles, "new": layer})
    return cluster, totals(search, set(cluster.columns), passes)


def frozen_reads(config, reach, flipped, rows_a_cycle=False):
    cluster = model.grow_window(config, reach, flipped)[0]
    search = Search(config, reach, rows_a_cycle)
    search.distance[cluster.seed] = 0
    claimed = {cluster.seed}
    frontier = [cluster.seed]
    while True:
        grown = [d for d in frontier if search.distance[d] < reach]
        if not grown:
            break
        frontier = search.step(grown, "search")
        for detector in frontier:
            if detector in flipped and detector not in claimed:
                claimed.add(detector)
                search.distance[detector] = 0
    assert search.read == set(cluster.columns) and claimed == set(cluster.claimed), \
        "read count search disagrees with the frozen cluster"
    return cluster, totals(search, set(cluster.columns), 0)


# WAVEFRONT

class Wavefront:
    def __init__(self, config, reach, flipped, d2f_banks=4, eager=False):
        self.config = config
        self.reach = reach
        self.flipped = flipped
        self.d2f_banks = d2f_banks
        self.eager = eager
        self.limit = reach
        self.claimed = set()
        self.distance = {}
        self.layer = {}
        self.requested = set()
        self.done = set()
        self.queues = {key: deque() for key in [("d2f", bank) for bank in range(d2f_banks)]
                       + [("f2d", 0), ("f2d", 1), ("rel", 0), ("rel", 1)]}
        self.arrivals = {}
        self.time = 0
        self.reads = Counter()
        self.reliability_done = 0

    def request(self, table, item):
        if (table, item) in self.requested:
            return
        self.requested.add((table, item))
        if table == "d2f":
            bank = item & (self.d2f_banks - 1)
        elif table == "f2d":
            bank = f2d_bank(item)
        else:
            bank = item[0]
        self.queues[table, bank].append(item)

    def reliability(self, fault):
        # Faults of one reliability word share its read
        self.request("rel", (fault & 1, fault >> 5))

    def grow(self, detector):
        for fault in self.config.detector_faults[detector]:
            self.mark(fault, self.distance[detector] + 1)

    def mark(self, fault, layer):
        if layer >= self.layer.get(fault, FAR):
            return
        self.layer[fault] = layer
        if layer <= self.reach:
            self.reliability(fault)
        if ("f2d", fault) in self.done:
            for other in self.config.fault_detectors[fault]:
                self.relax(other, layer)
        else:
            self.request("f2d", fault)

    def relax(self, detector, steps):
        if steps >= self.distance.get(detector, FAR):
            return
        # The frozen grower claims a flipped detector as soon as it becomes a row
        if self.eager and detector in self.flipped and detector not in self.claimed:
            self.claimed.add(detector)
            steps = 0
        self.distance[detector] = steps
        if steps < self.limit:
            if ("d2f", detector) in self.done:
                self.regrow(detector)
            else:
                self.request("d2f", detector)

    def regrow(self, detector):
        self.grow(detector)

    def claim(self, generation):
        for detector in generation:
            self.claimed.add(detector)
            self.distance[detector] = FAR
            self.relax(detector, 0)

    def arrive(self, table, item):
        self.done.add((table, item))
        if table == "d2f":
            self.grow(item)
        else:
            for other in self.config.fault_detectors[item]:
                self.relax(other, self.layer[item])

    def cycle(self):
        for table, item in self.arrivals.pop(self.time, []):
            self.arrive(table, item)
        for (table, bank), queue in self.queues.items():
            if not queue:
                continue
            item = queue.popleft()
            self.reads[table] += 1
            if table == "rel":
                self.reliability_done = self.time + 1 + CLOSE
            else:
                self.arrivals.setdefault(self.time + TURN, []).append((table, item))
        self.time += 1

    def run(self):
        # Ends CLOSE cycles after the last search read returns, with nothing left to issue
        while self.arrivals or any(queue for (table, _), queue in self.queues.items() if table != "rel"):
            self.cycle()
        return self.time

    def probe(self):
        self.limit = self.reach + 1
        for detector in sorted(d for d, steps in self.distance.items() if steps == self.reach):
            self.request("d2f", detector)
        self.run()
        self.limit = self.reach

    def save(self):
        return dict(self.distance), dict(self.layer), set(self.claimed)

    def restore(self, saved):
        self.distance, self.layer, self.claimed = saved

    def unclaimed(self, reached):
        return sorted(d for d, steps in self.distance.items()
                      if reached(steps) and d in self.flipped and d not in self.claimed)

    def finish(self, columns):
        close = self.time
        for fault in columns:
            self.reliability(fault)
        while any(self.queues["rel", bank] for bank in (0, 1)):
            self.cycle()
        return {"d2f": self.reads["d2f"], "f2d": self.reads["f2d"], "rel": self.reads["rel"],
                "close": close, "cycles": max(close, self.reliability_done)}


def claim_by_generations(wave, cluster):
    reach = wave.reach
    wave.claim([cluster.seed])
    wave.run()
    planned = deque(cluster.generations[1:])
    while True:
        near = wave.unclaimed(lambda steps: steps <= reach)
        if near:
            if planned and planned[0] == ("claim", near):
                planned.popleft()
                wave.claim(near)
                wave.run()
                continue
            assert cluster.closed_by == "rows" and not planned, "wavefront claims disagree with the model"
            break
        if cluster.closed_by == "cut" and not planned:
            break

        wave.probe()
        beyond = wave.unclaimed(lambda steps: steps == reach + 1)
        if planned and planned[0] == ("probe", beyond):
            planned.popleft()
            wave.claim(beyond)
            wave.run()
            continue
        assert not planned and cluster.closed_by == ("unfit" if beyond else "probe"), \
            "wavefront probe disagrees with the model"
        if beyond:
            # The refused generation is searched, then the lists go back to their lengths before it
            saved = wave.save()
            wave.claim(beyond)
            wave.run()
            wave.restore(saved)
        break


def revised_wavefront(config, reach, flipped, cluster, passes):
    assert cluster.number == 0, "the wavefront count takes a window's first cluster only"
    wave = Wavefront(config, reach, flipped)
    claim_by_generations(wave, cluster)
    assert wave.claimed == set(cluster.claimed), "wavefront claims disagree with the model"
    for fault, layer in cluster.layers.items():
        assert wave.layer[fault] == layer, "wavefront layers disagree with the model"

    # Second admission pass, as in lockstep, from the final claims
    if passes and cluster.layers:
        again = Wavefront(config, max(cluster.layers.values()), flipped)
        again.time = wave.time
        again.claim(sorted(cluster.claimed))
        wave.time = again.run()
        wave.reads.update(d2f=again.reads["d2f"], f2d=again.reads["f2d"])
    return wave.finish(cluster.columns)


def frozen_wavefront(config, reach, flipped, cluster, d2f_banks):
    wave = Wavefront(config, reach, flipped, d2f_banks, eager=True)
    wave.claim([cluster.seed])
    wave.run()
    columns = {fault for fault, layer in wave.layer.items() if layer <= reach}
    assert wave.claimed == set(cluster.claimed) and columns == set(cluster.columns), \
        "wavefront search disagrees with the frozen cluster"
    return wave.finish(cluster.columns)


# SCENARIOS

# PLANNED METHOD
# The revised grower's schedule. Claims are made as flipped detectors are found, and a
# probe reads the words of the rows at R layers while the cluster fits whole. Words
# with an unknown fault go through one lookup lane, and a known word passes beside it.

class Planned(Wavefront):
    def __init__(self, config, reach, flipped, eager=True):
        super().__init__(config, reach, flipped, eager=eager)
        self.lane = deque()
        self.lane_free = 0
        self.rereads = set()
        self.claims = 0
        self.stopped = False
        self.late = False

    def overflowed(self):
        rows = sum(steps <= self.reach for steps in self.distance.values())
        columns = sum(layer <= self.reach for layer in self.layer.values())
        return rows > model.ROWS or columns > model.COLUMNS

    def take(self):
        self.late |= self.overflowed()
        self.claims += 1
        # The claim list holds ROWS + 1 detectors, and the last entry stops the search for a replay
        self.stopped |= self.eager and self.claims > model.ROWS

    def claim(self, generation):
        for detector in generation:
            if detector not in self.claimed:
                self.take()
        super().claim(generation)

    def relax(self, detector, steps):
        if (self.eager and steps < self.distance.get(detector, FAR)
                and detector in self.flipped and detector not in self.claimed):
            self.take()
        super().relax(detector, steps)

    def regrow(self, detector):
        # The row bitmaps carry a lower distance to other rows, but the row's own columns
        # get their lower layers only when its word is read again
        if detector not in self.rereads:
            self.rereads.add(detector)
            self.queues["d2f", detector & (self.d2f_banks - 1)].append(detector)

    def arrive(self, table, item):
        if table == "d2f":
            self.rereads.discard(item)
        super().arrive(table, item)

    def cycle(self):
        passing = []
        for table, item in self.arrivals.pop(self.time, []):
            if table == "d2f" and not all(f in self.layer for f in self.config.detector_faults[item]):
                self.lane.append((table, item))
            else:
                passing.append((table, item))

        # Lookup lane, held until the word's new faults are inserted
        if self.lane and self.time >= self.lane_free:
            table, item = self.lane.popleft()
            faults = self.config.detector_faults[item]
            new = sum(f not in self.layer for f in faults)
            self.lane_free = self.time + max(-(-len(faults) // LANE_PORTS), -(-new // INSERTS))
            passing.append((table, item))

        if passing:
            self.arrivals[self.time] = passing
        super().cycle()

    def run(self):
        while not self.stopped and (self.lane or self.arrivals
                                    or any(queue for (table, _), queue in self.queues.items() if table != "rel")):
            self.cycle()
        return self.time

    def probe(self):
        # Only the rows at R are read, so a probe claim is searched to R like any other claim
        for detector in sorted(d for d, steps in self.distance.items() if steps == self.reach):
            self.request("d2f", detector)
        self.run()

    def save(self):
        return super().save(), self.claims, self.late

    def restore(self, saved):
        base, self.claims, self.late = saved
        super().restore(base)


def planned_cycles(config, reach, flipped):
    cluster, _ = revised_reads(config, reach, flipped)
    wave = Planned(config, reach, flipped)
    wave.claim([cluster.seed])
    wave.run()

    # Probes as the model ran them
    accepted = sum(kind == "probe" for kind, _ in cluster.generations)
    for number in range(cluster.probes):
        if wave.stopped:
            break
        saved = wave.save()
        wave.probe()
        if number == accepted and cluster.closed_by == "unfit" and not wave.stopped:
            wave.restore(saved)

    # Replay by generations from the cycle after the 33rd claim
    search = wave
    if wave.stopped:
        search = Planned(config, reach, flipped, eager=False)
        search.time = wave.time
        claim_by_generations(search, cluster)
    assert search.claimed == set(cluster.claimed), "planned claims disagree with the model"

    # Second pass from the final claims after a claim beyond the lists
    final = search
    if search.late:
        final = Planned(config, reach, flipped, eager=False)
        final.time = search.time
        final.claim(sorted(cluster.claimed))
        search.time = final.run()
    for fault, layer in cluster.layers.items():
        assert final.layer[fault] == layer, "planned layers disagree with the model"
    return {"cycles": search.finish(cluster.columns)["cycles"], "replay": wave.stopped, "second": search.late}


def lattice(steps, side, seed):
    code = cases.Code(random.Random(seed))
    detector, edge = cases.cubic_lattice(code, side, 0, steps)
    return code.config, detector, edge


def errors_flips(config, edge, detector, pairs):
    errors = [edge[frozenset((detector(a), detector(b)))] for a, b in pairs]
    return model.syndrome_of(config, errors)


def lattice_scenarios():
    found = []
    shapes = (("cubic", ((1, 0, 0), (0, 1, 0), (0, 0, 1)), 6,
               (3, 3, 3), (4, 3, 3), (3, 4, 3), (4, 4, 3), (5, 3, 3)),
              ("square", ((1, 0), (0, 1)), 12,
               (6, 6), (7, 6), (6, 7), (7, 7), (8, 6)))
    for title, steps, side, a, b, c, d, e in shapes:
        config, detector, edge = lattice(steps, side, 11)
        found.append((f"{title}, one error", config, errors_flips(config, edge, detector, [(a, b)])))
        found.append((f"{title}, two adjacent errors", config,
                      errors_flips(config, edge, detector, [(a, b), (c, d)])))
        found.append((f"{title}, two errors through U", config,
                      errors_flips(config, edge, detector, [(a, b), (b, e)])))
    config, detector, edge = lattice(((1, 0), (0, 1)), 12, 11)
    chain = {detector((2 * k + 1, 6)) for k in range(5)}
    found.append(("square, chain of five flips", config, chain))
    return found


def patch_flips(rng, config, faults):
    while True:
        errors = rng.sample(faults, rng.randint(4, 8))
        flipped = model.syndrome_of(config, errors)
        full = (model.ROWS, model.COLUMNS)
        if flipped and all(len(grown) == 1 and (len(grown[0].rows), len(grown[0].columns)) == full
                           for grown in (model.grow_window(config, 2, flipped, rule=rule) for rule in model.RULES)):
            return flipped


def patch_scenarios(count):
    code = cases.Code(random.Random(21))
    skew_pool = {f for f in range(model.FAULTS) if f & 1 == 0 and f2d_bank(f) == 0}
    _, balanced = cases.add_patch(code, 0)
    _, skewed = cases.add_patch(code, 64, skew_pool)
    rng = random.Random(22)
    found = []
    for title, faults in (("full patch, balanced banks", balanced),
                          ("full patch, one bank", skewed)):
        found.append((title, code.config, [patch_flips(rng, code.config, faults) for _ in range(count)]))
    return found


def probe_merge_scenario():
    code = cases.Code(random.Random(31))
    errors, _ = cases.probe_merge_code(code)
    return "10-11 and 40-41 through x, y", code.config, model.syndrome_of(code.config, errors)


def random_scenarios(count):
    config, _, edge = lattice(((1, 0, 0), (0, 1, 0), (0, 0, 1)), 10, 41)
    faults = sorted(edge.values())
    found = []
    for errors in (4, 12):
        rng = random.Random(40 + errors)
        windows = []
        while len(windows) < count:
            flipped = model.syndrome_of(config, rng.sample(faults, errors))
            if flipped:
                windows.append(flipped)
        found.append((f"random, {errors} errors", config, windows))
    return found


def line_scenario():
    code = cases.Code(random.Random(51))
    errors, _ = cases.line_code(code, 100, 17)
    flipped = model.syndrome_of(code.config, errors)
    first = model.grow_window(code.config, 2, flipped, rule="revised")[0]
    assert len(first.claimed) == 31 and first.closed_by == "rows", "line case no longer stops at 31 claims"
    return "line of 17 errors", code.config, flipped


def refused_probe_scenarios():
    # Probe pairs of the limits case with the first cluster one row or two columns short of
    # the limits, so that the probe's own search passes the lists before it is refused
    found = []
    for kind, fill, first in (("rows", 27, (31, 17)), ("columns", 35, (9, 43))):
        code = cases.Code(random.Random(61))
        errors, _ = cases.add_probe_pair(code, 100, fill, kind)
        flipped = model.syndrome_of(code.config, errors)
        clusters = model.grow_window(code.config, 2, flipped, rule="revised")
        sizes = [(len(c.rows), len(c.columns)) for c in clusters]
        assert sizes == [first, (4, 4)] and clusters[0].closed_by == "unfit", "probe pair sizes changed"
        found.append((f"refused probe, {first[0]}x{first[1]}", code.config, flipped))
    return found


# TABLE

def span(values):
    low, high = min(values), max(values)
    if low == high:
        return str(low)
    return f"{low}-{high} ({statistics.median(values):g})"


def share(values):
    return f"{sum(values)}/{len(values)}"


def row(title, reach, rule, results):
    clusters = [cluster for cluster, _, _, _ in results]
    rows = sorted({len(c.rows) for c in clusters})
    columns = sorted({len(c.columns) for c in clusters})
    size = "-".join(map(str, sorted({rows[0], rows[-1]}))) + "x" + "-".join(map(str, sorted({columns[0], columns[-1]})))
    cut = sum(c.cut_short or c.oversized for c in clusters)
    if cut:
        size += ("c" if rule == "revised" else "o") + (f"{cut}" if len(clusters) > 1 else "")
    generations = span([len(c.generations) for c in clusters]) if rule == "revised" else "-"
    probes = span([c.probes for c in clusters]) if rule == "revised" else "-"
    lockstep = [span([t[key] for _, t, _, _ in results]) for key in ("steps", "d2f", "f2d", "rel", "passes", "cycles")]
    wavefront = [span([w[key] for _, _, w, _ in results]) for key in ("d2f", "f2d", "rel", "close", "cycles")]
    planned = ["-"] * 3
    if rule == "revised":
        planned = [span([p["cycles"] for _, _, _, p in results])]
        planned += [share([p[key] for _, _, _, p in results]) for key in ("replay", "second")]
    return [title, str(reach), rule, size, generations, probes] + lockstep + wavefront + planned


def revised_both(config, reach, flipped):
    cluster, lockstep = revised_reads(config, reach, flipped)
    return (cluster, lockstep, revised_wavefront(config, reach, flipped, cluster, lockstep["passes"]),
            planned_cycles(config, reach, flipped))


def frozen_both(config, reach, flipped, rows_a_cycle):
    cluster, lockstep = frozen_reads(config, reach, flipped, rows_a_cycle)
    return cluster, lockstep, frozen_wavefront(config, reach, flipped, cluster, 1 if rows_a_cycle else 4), None


def main():
    groups = [""] * 6 + ["lockstep"] + [""] * 5 + ["wavefront"] + [""] * 4 + ["planned"]
    header = ["case", "R", "rule", "cluster", "gen", "probes", "steps", "d2f", "f2d", "rel", "pass", "cycles",
              "d2f", "f2d", "rel", "close", "cycles", "cycles", "replay", "second"]
    table = []
    scenarios = [(title, config, [flipped], (1, 2)) for title, config, flipped in lattice_scenarios()]
    scenarios += [(title, config, flips, (1, 2)) for title, config, flips in patch_scenarios(20)]
    title, config, flipped = probe_merge_scenario()
    scenarios.append((title, config, [flipped], (1, 2)))
    scenarios += [(title, config, flips, (1, 2)) for title, config, flips in random_scenarios(300)]
    title, config, flipped = line_scenario()
    scenarios.append((title, config, [flipped], (2,)))
    scenarios += [(title, config, [flipped], (2,)) for title, config, flipped in refused_probe_scenarios()]
    for title, config, flips, reaches in scenarios:
        for reach in reaches:
            table.append(row(title, reach, "revised", [revised_both(config, reach, f) for f in flips]))
            if title.startswith("full patch") and reach == 2:
                for rule, rows_a_cycle in (("frozen", False), ("frozen-1", True)):
                    results = [frozen_both(config, reach, f, rows_a_cycle) for f in flips]
                    table.append(row(title, reach, rule, results))

    widths = [max(len(line[k]) for line in table + [header]) for k in range(len(header))]
    for line in [groups, header] + table:
        print("  ".join(text.ljust(width) if k < 4 or line is groups else text.rjust(width)
                        for k, (text, width) in enumerate(zip(line, widths))).rstrip())
    print()
    print("Cubic: 6x6x6 torus, degree 6. Square: 12x12 torus, degree 4. U: an unflipped detector. Full patch:")
    print("32x45, 20 error sets, figures min-max (median). Cluster: rows x columns, c cut short.")
    print(f"Lockstep: steps include claims and probes, each its busiest bank plus {LATENCY} cycles. Cycles add the")
    print("reliability reads of the last step's new columns. frozen-1: one detector-to-fault read a cycle, as the")
    print("frozen grower.")
    print(f"Wavefront: a read issues {TURN} cycles after the word that found it was read, one read a bank a cycle,")
    print("oldest first (detector-to-fault on detector[1:0], or one bank for frozen-1, fault-to-detector on the")
    print(f"parity of the fault index). A generation or probe is decided, and the search closes, {CLOSE} cycles after")
    print("its last read returns. A refused probe generation is searched and then dropped. A distance that a")
    print("claim shortens spreads through words already read at no cost. Reliability reads (fault[0], one a")
    print("word) start once a fault is known within R layers, so rel counts words read for faults later left out")
    print(f"too. Cycles: the close, or {CLOSE} cycles after the last reliability read returns.")
    print("Random: 10x10x10 cubic torus, 300 windows of 4 or 12 faults drawn uniformly, first cluster.")
    print("Line: 17 errors, each three layers from the next (the first cluster stops at 31 claims). Refused")
    print("probe: the limits case's probe pair, first cluster shown, then a 4x4 cluster not counted.")
    print("Planned: the wavefront with claims as soon as found, and a probe that reads the rows at R while the")
    print(f"cluster fits whole. A word with an unknown fault goes through one lookup lane of {LANE_PORTS} fault ports")
    print(f"that inserts {INSERTS} new faults a cycle and holds until the word's new faults are in. A known word")
    print("passes beside the lane. A row whose distance drops below R after its word was read is read again.")
    print(f"The claim that passes {model.ROWS} stops the search, which is replayed by generations from the next")
    print(f"cycle. A claim made while more than {model.ROWS} rows or {model.COLUMNS} columns lie within R adds a second pass")
    print("from the final claims. A refused probe is searched and then dropped. Replay and second: clusters")
    print("that took one, of the row's clusters.")


if __name__ == "__main__":
    main()
