import random
import sys
from collections import Counter
from functools import partial
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import osd_model as model

CASES = model.CASES
PATCH_DETECTORS = 32
PATCH_FAULTS = 45


# CONFIGURATION BUILDERS

class Code:
    def __init__(self, rng, fault_pool=None):
        self.rng = rng
        self.config = model.Configuration()
        self.free_faults = list(range(model.FAULTS)) if fault_pool is None else list(fault_pool)
        rng.shuffle(self.free_faults)

    def take_faults(self, count, pool=None):
        source = self.free_faults if pool is None else [f for f in self.free_faults if f in pool]
        chosen = source[:count]
        if len(chosen) < count:
            raise ValueError("fault indices used up")
        taken = set(chosen)
        self.free_faults = [f for f in self.free_faults if f not in taken]
        return chosen

    def add(self, fault, detectors):
        assert len(detectors) <= model.FAULT_DEGREE
        assert all(len(self.config.detector_faults[d]) < model.DETECTOR_DEGREE for d in detectors)
        self.config.add_fault(fault, detectors)

    def degree(self, detector):
        return len(self.config.detector_faults[detector])

    def add_mismatch(self, fault, detectors, rows):
        # The fault row and the detector rows are written from different sets, so the tables disagree on purpose.
        assert len(detectors) <= model.FAULT_DEGREE
        assert all(self.degree(d) < model.DETECTOR_DEGREE for d in rows)
        self.config.fault_detectors[fault] = list(detectors)
        for detector in rows:
            self.config.detector_faults[detector].append(fault)


def patch_shape(rng):
    # Weight-3 faults first form a tree over the patch, so every patch is connected.
    while True:
        order = list(range(PATCH_DETECTORS))
        rng.shuffle(order)
        edges = [order[0:3]]
        placed = 3
        while placed < PATCH_DETECTORS:
            new = order[placed:placed + 2]
            placed += len(new)
            edges.append([rng.choice(order[:placed - len(new)])] + new)
        degree = Counter(d for edge in edges for d in edge)
        while len(edges) < PATCH_FAULTS:
            weight = 3 if rng.random() < 0.7 else 2
            candidates = [d for d in range(PATCH_DETECTORS) if degree[d] < model.DETECTOR_DEGREE]
            edge = sorted(rng.sample(candidates, weight), key=lambda d: degree[d])
            edges.append(edge)
            degree.update(edge)
        if max(degree.values()) <= model.DETECTOR_DEGREE:
            rng.shuffle(edges)
            return edges


def add_patch(code, first_detector, pool=None):
    faults = code.take_faults(PATCH_FAULTS, pool)
    for fault, edge in zip(faults, patch_shape(code.rng)):
        code.add(fault, sorted(first_detector + d for d in edge))
    return list(range(first_detector, first_detector + PATCH_DETECTORS)), faults


def add_chain_patch(code, first_detector):
    faults = code.take_faults(PATCH_FAULTS)
    detectors = list(range(first_detector, first_detector + PATCH_DETECTORS))
    singles = sorted(code.rng.sample(range(PATCH_DETECTORS), PATCH_FAULTS - (PATCH_DETECTORS - 1)))
    edges = [[detectors[i], detectors[i + 1]] for i in range(PATCH_DETECTORS - 1)]
    edges += [[detectors[i]] for i in singles]
    for fault, edge in zip(faults, edges):
        code.add(fault, edge)
    return detectors, faults


def add_tiny_components(code, first_detector, count):
    components = []
    for k in range(count):
        a, b, c, d = range(first_detector + 4 * k, first_detector + 4 * k + 4)
        faults = code.take_faults(5)
        for fault, edge in zip(faults, ([a, b], [b, c], [c, d], [a], [d])):
            code.add(fault, edge)
        components.append(faults)
    return components


def add_band_code(code, detectors, fault_count, band, weights=(0.15, 0.5, 0.35)):
    # Each fault picks its detectors from a band of nearby indices.
    placed = 0
    while placed < fault_count:
        weight = code.rng.choices((1, 2, 3), weights)[0]
        start = code.rng.randrange(len(detectors))
        window = [detectors[(start + k) % len(detectors)] for k in range(band)]
        open_detectors = [d for d in window if code.degree(d) < model.DETECTOR_DEGREE]
        if detectors[start] not in open_detectors or len(open_detectors) < weight:
            continue
        others = [d for d in open_detectors if d != detectors[start]]
        edge = sorted([detectors[start]] + code.rng.sample(others, weight - 1))
        code.add(code.take_faults(1)[0], edge)
        placed += 1


class Directed:
    chain = (256, 257, 258)
    long_chain = (260, 261, 262, 263)
    single = 265
    bare = 267

    def __init__(self, code):
        self.chain_faults = code.take_faults(2)
        code.add(self.chain_faults[0], [256, 257])
        code.add(self.chain_faults[1], [257, 258])
        self.long_faults = code.take_faults(3)
        for fault, edge in zip(self.long_faults, ([260, 261], [261, 262], [262, 263])):
            code.add(fault, edge)
        self.single_fault = code.take_faults(1)[0]
        code.add(self.single_fault, [265])


def mixed_configuration(rng):
    code = Code(rng)
    tiny = add_tiny_components(code, 0, 64)
    directed = Directed(code)
    add_band_code(code, list(range(272, 928)), 900, 12)
    patches = [add_patch(code, first) for first in (928, 960, 992)]
    return code.config, tiny, directed, patches


class Mismatched:
    # Each group holds its own detectors. A group is the errors, the extra flipped detectors
    # and the touching clusters it gives at R = 1 and at R = 2.
    def __init__(self, code):
        self.code = code
        self.groups = {}

        h = self.fault([256])
        self.fault([256], [256, 257])
        g = self.fault([257])
        self.fault([257, 258])
        self.fault([258])
        self.groups["fault_row_short"] = ([h, g], [], (1, 1))
        self.groups["fault_row_short_alone"] = ([g], [], (0, 0))

        self.fault([264])
        f = self.fault([264, 265], [265])
        self.fault([265])
        self.groups["detector_row_short"] = ([f], [], (1, 1))

        self.cancel_fault = self.fault([272], [272, 273])
        self.cancel_error = self.fault([272, 273], [273])
        self.groups["cancel"] = ([self.cancel_error], [], (1, 1))

        h = self.fault([280])
        self.fault([280, 282])
        self.fault([281, 282], [281])
        g = self.fault([281])
        self.fault([282])
        self.groups["second_layer"] = ([h, g], [], (0, 1))

        h = self.fault([288])
        self.fault([288], [288, 289])
        self.groups["no_solution"] = ([h], [289], (1, 1))

        k = self.fault([296, 298])
        g = self.fault([297])
        self.fault([298])
        self.fault([298], [297, 298])
        self.groups["later_claim"] = ([k, g], [], (1, 1))

        errors = [self.fault([304]), self.fault([305]), self.fault([306])]
        self.fault([304], [304, 306])
        self.fault([305], [305, 306])
        self.groups["two_earlier"] = (errors, [], (1, 1))

        errors = [self.fault([312]), self.fault([313])]
        self.fault([313], [312, 313])
        self.groups["reached_first"] = (errors, [], (0, 0))

        # Detectors 260 and 276 differ in index bit 4 alone, so their labels share a lane of
        # neighbouring label words. The later cluster writes its own label at 276 before it
        # checks the earlier cluster's label at 260.
        errors = [self.fault([260]), self.fault([276])]
        self.fault([260, 276], [276])
        self.groups["label_lane"] = (errors, [], (1, 1))

        # The detector row of 316 names a fault whose fault row holds 317 alone, so 317 is one
        # fault layer from 316 through that row only. At R = 2 the cluster of 316 grows from 317
        # and claims 318, and at R = 1 they are two clusters. These faults come from the end of
        # the free list, so that the groups above and the band code keep their fault indices.
        errors = [self.fault([316], last=True)]
        self.fault([317], [316], last=True)
        self.fault([317, 318], last=True)
        errors.append(self.fault([318], last=True))
        self.groups["one_sided_row"] = (errors, [], (0, 0))

    def fault(self, detectors, rows=None, last=False):
        fault = self.code.free_faults.pop() if last else self.code.take_faults(1)[0]
        if rows is None:
            self.code.add(fault, detectors)
        else:
            self.code.add_mismatch(fault, detectors, rows)
        return fault


# RELIABILITIES

def assign_reliabilities(rng, clusters, low_faults=()):
    reliabilities = [rng.randrange(256) for _ in range(model.FAULTS)]
    for fault in low_faults:
        reliabilities[fault] = rng.randrange(64)
    memberships = {}
    for number, cluster in enumerate(clusters):
        for fault in cluster.columns:
            memberships.setdefault(fault, []).append(number)
    used = [set() for _ in clusters]
    for fault in sorted(memberships, key=lambda f: reliabilities[f]):
        taken = set().union(*(used[n] for n in memberships[fault]))
        value = reliabilities[fault]
        while value in taken:
            value = rng.randrange(256)
        reliabilities[fault] = value
        for number in memberships[fault]:
            used[number].add(value)
    return reliabilities


def untie_reliabilities(rng, clusters, reliabilities):
    memberships = {}
    for number, cluster in enumerate(clusters):
        for fault in cluster.columns:
            memberships.setdefault(fault, []).append(number)
    for cluster in clusters:
        seen = set()
        for fault in cluster.columns:
            if reliabilities[fault] in seen:
                taken = {reliabilities[f] for n in memberships[fault] for f in clusters[n].columns}
                reliabilities[fault] = rng.choice([v for v in range(256) if v not in taken])
            seen.add(reliabilities[fault])


# TOP CASES

class TopCase:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ties = model.tie_order_of(name)
        self.untie_rng = random.Random(f"untie {seed}")
        self.stream = model.Stream(ties=self.ties)
        self.beats = []

    def send(self, beats):
        self.beats += beats
        self.stream.feed(beats)

    def load(self, config):
        assert config.within_limits()
        self.send(model.configuration_packets(config))
        assert self.stream.config.same_tables(config)

    def clusters(self, flipped):
        config = self.stream.config
        return model.grow_window(config, config.reach, flipped)

    def window(self, flipped, errors=()):
        config = self.stream.config
        clusters = [c for c in self.clusters(flipped) if not c.oversized]
        reliabilities = assign_reliabilities(self.rng, clusters, errors)
        # The revised rule solves clusters that the frozen rule leaves oversized. Their ties are
        # broken from a second generator, so the case's own draws and errors stay as they were.
        revised = model.grow_window(config, config.reach, flipped, rule="revised")
        untie_reliabilities(self.untie_rng, clusters + revised, reliabilities)
        self.send(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
        window = self.stream.windows[-1]
        assert not any(c.tied for c in window.clusters)
        return window

    def error_window(self, errors):
        return self.window(model.syndrome_of(self.stream.config, errors), errors)

    def write(self):
        # The cases are built against the frozen rule, which chose their errors, and expect what
        # the revised rule gives for the same beats, since the top grows by the revised rule.
        comment = f"generated by model/gen_cases.py (top/{self.name}, seed {self.seed})"
        if self.ties != "arrival":
            comment += f", ties by {self.ties.replace('_', ' ')}"
        words = [last << 128 | data for last, data in self.beats]
        revised = model.Stream(ties=self.ties, rule="revised")
        revised.feed(self.beats)
        model.write_hex(CASES / "top" / f"{self.name}.in.hex", comment, words, 33)
        model.write_hex(CASES / "top" / f"{self.name}.expect.hex", comment + ", revised rule",
                        model.top_records(revised.windows), 16)
        return top_summary(self)


def top_summary(case):
    windows = case.stream.windows
    total = {kind: sum(w.count(kind) for w in windows)
             for kind in ("valid", "oversized", "inconsistent", "touching")}
    corrections = sum(len(w.corrections) for w in windows)
    line = (f"top/{case.name}: {len(case.beats)} beats, {len(windows)} windows, "
            f"clusters valid {total['valid']} oversized {total['oversized']} "
            f"inconsistent {total['inconsistent']} touching {total['touching']}, "
            f"{corrections} corrections")
    return line, len(case.beats)


def full_patch_errors(case, faults, low=4, high=8):
    for attempt in range(2000):
        errors = case.rng.sample(faults, case.rng.randint(low, high))
        flipped = model.syndrome_of(case.stream.config, errors)
        if not flipped:
            continue
        clusters = case.clusters(flipped)
        if (len(clusters) == 1 and len(clusters[0].rows) == PATCH_DETECTORS
                and len(clusters[0].columns) == PATCH_FAULTS):
            return errors, flipped
    raise RuntimeError("no error set grows into the full patch")


def sizes_line(windows):
    sizes = Counter((len(c.rows), len(c.columns)) for w in windows for c in w.clusters)
    return ", ".join(f"{rows}x{columns}: {count}" for (rows, columns), count in sorted(sizes.items()))


def case_workload():
    case = TopCase("workload", 101)
    code = Code(case.rng)
    patches = [add_patch(code, 32 * p) for p in range(model.DETECTORS // PATCH_DETECTORS)]
    case.load(code.config)
    for _ in range(10):
        errors = []
        flipped = set()
        for _, faults in case.rng.sample(patches, 12):
            patch_errors, patch_flipped = full_patch_errors(case, faults)
            errors += patch_errors
            flipped |= patch_flipped
        window = case.window(flipped, errors)
        assert window.count("valid") == 12 and window.count("inconsistent") == 0
    line, beats = case.write()
    return line + f"; cluster sizes (rows x columns) {sizes_line(case.stream.windows)}", beats


class RevisedTopCase(TopCase):
    # Built against the revised rule, which the top grows by, and read from tests/cases/top
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.stream = model.Stream(ties=self.ties, rule="revised")

    def clusters(self, flipped):
        config = self.stream.config
        return model.grow_window(config, config.reach, flipped, rule="revised")


def square_lattice(code, side):
    # Open in both directions, with one-detector faults on the west and east columns, and
    # detectors numbered by rows
    def detector(x, y):
        return x + side * y

    edge = {}
    for y in range(side):
        for x in range(side):
            for dx, dy in ((1, 0), (0, 1)):
                if x + dx < side and y + dy < side:
                    ends = (detector(x, y), detector(x + dx, y + dy))
                    edge[ends] = code.take_faults(1)[0]
                    code.add(edge[ends], list(ends))
            if x in (0, side - 1):
                code.add(code.take_faults(1)[0], [detector(x, y)])
    return detector, edge


def case_lattice_workload():
    case = RevisedTopCase("lattice_workload", 131)
    code = Code(case.rng)
    side = 32
    tile = 6
    detector, edge = square_lattice(code, side)
    case.load(code.config)

    # One error on a lattice edge in each tile, clear of the tile's border, so that errors of
    # neighbouring tiles seldom share a cluster. Draws that give fewer than 22 clusters are
    # taken again.
    tiles = [(x, y) for y in range(0, side - tile + 1, tile) for x in range(0, side - tile + 1, tile)]
    inside = {corner: [fault for (a, b), fault in edge.items()
                       if all(0 < d % side - corner[0] < tile - 1 and 0 < d // side - corner[1] < tile - 1
                              for d in (a, b))]
              for corner in tiles}
    for _ in range(10):
        while True:
            errors = [case.rng.choice(inside[corner]) for corner in tiles]
            if len(case.clusters(model.syndrome_of(case.stream.config, errors))) >= 22:
                break
        window = case.error_window(errors)
        assert len(errors) == 25 and 22 <= window.count("valid") <= 25
    line, beats = case.write()
    return line + f"; 25 errors a window, cluster sizes (rows x columns) {sizes_line(case.stream.windows)}", beats


def case_probe_sides():
    case = RevisedTopCase("probe_sides", 151)
    code = Code(case.rng)
    side = 32
    detector, edge = square_lattice(code, side)
    case.load(code.config)

    def fault(a, b):
        ends = tuple(sorted((detector(*a), detector(*b))))
        return edge[ends]

    # An error on a vertical edge puts two vertically adjacent detectors on each side of its
    # probe ring, at distance R + 1 = 3, and these differ in bit 5 of the detector number. A second
    # error with an end on one of them must join the first cluster through the first search's
    # probe, whichever of the two is checked first.
    anchors = [(5, 4), (21, 4), (5, 20), (21, 20)]
    for number in range(16):
        errors = []
        for k, (x, y) in enumerate(anchors):
            cx = x + (number + k) % 3
            cy = y + (number // 3 + k) % 4
            low = (number + k) % 2
            bend = (number // 2 + k) % 2
            errors.append(fault((cx, cy), (cx, cy + 1)))
            end = (cx + 3, cy + low)
            if bend:
                errors.append(fault(end, (cx + 3, cy + low + (1 if low else -1))))
            else:
                errors.append(fault(end, (cx + 4, cy + low)))
        window = case.error_window(errors)
        assert window.count("valid") == 4
    line, beats = case.write()
    return line + f"; cluster sizes (rows x columns) {sizes_line(case.stream.windows)}", beats


def case_earlier_claim():
    # A line from 226 to 265 whose last rows hold their faults in a chosen slot order. The first
    # cluster claims 32 detectors up to 260, and the second, seeded at 261, reaches 260 at
    # distance one but must never grow from it.
    case = RevisedTopCase("earlier_claim", 1919)
    code = Code(case.rng)
    first, last = 226, 265
    links = {(258, 259): 1536, (259, 260): 2589, (260, 261): 2491, (261, 262): 2823,
             (262, 263): 3599, (263, 264): 3208, (264, 265): 598}
    singles = {260: 518, 261: 1472, 262: 1104, 264: 1147, 265: 2757}
    code.free_faults = [f for f in code.free_faults if f not in set(links.values()) | set(singles.values())]
    for detector in range(first, last):
        if (detector, detector + 1) not in links:
            links[detector, detector + 1] = code.take_faults(1)[0]
        code.add(links[detector, detector + 1], [detector, detector + 1])
    for detector in (226, 243, 244, 249, 250, 251, 257):
        singles[detector] = code.take_faults(1)[0]
    for detector, fault in sorted(singles.items()):
        code.add(fault, [detector])
    slots = {259: [2589, 1536], 260: [518, 2491, 2589], 261: [2823, 1472, 2491], 262: [1104, 3599, 2823],
             263: [3599, 3208], 264: [598, 1147, 3208], 265: [2757, 598]}
    for detector, faults in slots.items():
        assert sorted(faults) == sorted(code.config.detector_faults[detector])
        code.config.detector_faults[detector] = faults
    assert code.config.one_incidence()
    case.load(code.config)

    # Faults 518 and 2491 sort first and 1472 after the other four of the correction. The rule's
    # columns then still give the correction below, but a cluster that also takes 518 as a
    # column solves row 261 with 518 and 2491 in place of 1472.
    correction = [598, 1104, 1147, 1472, 3208]
    order = [518, 2491, 598, 1104, 1147, 3208, 1472, 2757, 2823, 3599, 2589]
    reliabilities = [case.rng.randrange(256) for _ in range(model.FAULTS)]
    for fault, value in zip(order, sorted(case.rng.sample(range(256), len(order)))):
        reliabilities[fault] = value
    flipped = set(range(first, last + 1)) - {235, 241, 247}
    case.send(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
    window = case.stream.windows[-1]
    earlier, later = window.clusters
    assert sorted(earlier.claimed) == sorted(d for d in flipped if d <= 260) and earlier.closed_by == "rows"
    assert earlier.cut_short and earlier.inconsistent and (len(earlier.rows), len(earlier.columns)) == (32, 0)
    assert sorted(later.rows) == list(range(260, 266)) and later.touching and not later.cut_short
    assert sorted(later.columns) == [598, 1104, 1147, 1472, 2491, 2757, 2823, 3208, 3599]
    assert window.corrections == correction
    line, beats = case.write()
    return line + f"; clusters {cluster_text(window.clusters)}, corrections {window.corrections}", beats


def chain_flips(case, detectors):
    # Flipped detectors one or two apart along the path, so the reach restarts at each of them.
    while True:
        position = case.rng.randint(0, 1)
        targets = []
        while position < PATCH_DETECTORS:
            targets.append(detectors[position])
            position += case.rng.choice((2, 2, 2, 1))
        if targets[-1] < detectors[-2]:
            targets.append(detectors[-1])
        clusters = case.clusters(set(targets))
        if (len(clusters) == 1 and len(clusters[0].rows) == PATCH_DETECTORS
                and len(clusters[0].columns) == PATCH_FAULTS):
            return set(targets), clusters[0]


def case_skewed():
    case = TopCase("skewed", 202)
    code = Code(case.rng)
    skew_pool = {f for f in range(model.FAULTS) if f & 1 == 0 and bin(f).count("1") % 2 == 0}
    chains = []
    skewed = []
    for p in range(model.DETECTORS // PATCH_DETECTORS):
        if p % 2:
            skewed.append(add_patch(code, 32 * p, skew_pool))
        else:
            chains.append(add_chain_patch(code, 32 * p))
    case.load(code.config)

    claims = []
    depths = []
    for _ in range(4):
        errors = []
        flipped = set()
        for detectors, faults in case.rng.sample(chains, 6):
            patch_flipped, cluster = chain_flips(case, detectors)
            claims.append(len(cluster.claimed))
            depths.append(model.search_depth(case.stream.config, cluster))
            weights = [case.rng.randrange(256) for _ in range(model.FAULTS)]
            model.solve_cluster(case.stream.config, cluster, weights)
            errors += cluster.corrections
            flipped |= patch_flipped
        for _, faults in case.rng.sample(skewed, 6):
            patch_errors, patch_flipped = full_patch_errors(case, faults)
            errors += patch_errors
            flipped |= patch_flipped
        assert model.syndrome_of(case.stream.config, errors) == flipped
        window = case.window(flipped, errors)
        assert window.count("valid") == 12 and window.count("inconsistent") == 0
    banks = Counter((f & 1, bin(f).count("1") & 1) for _, faults in skewed for f in faults)
    line, beats = case.write()
    return line + (f"; chain clusters claim {min(claims)} to {max(claims)} flipped detectors"
                   f" over a search depth of {min(depths)} to {max(depths)} fault layers;"
                   f" skewed patch faults by (f[0], parity) {dict(banks)}"), beats


def small_window(case, tiny, components, extra=()):
    errors = list(extra)
    for faults in case.rng.sample(tiny, components):
        errors.append(case.rng.choice(faults))
    return case.error_window(errors)


def case_chain_reach():
    case = TopCase("chain_reach", 303)
    config, tiny, directed, patches = mixed_configuration(case.rng)
    case.load(config)
    band = [f for f in range(model.FAULTS) if any(272 <= d < 928 for d in config.fault_detectors[f])]
    chain = list(directed.chain_faults)

    window = case.error_window(chain)
    assert window.count("valid") == 1 and window.corrections == sorted(chain)
    for _ in range(2):
        small_window(case, tiny, 4, case.rng.sample(band, 6))

    case.send(model.reach_packet(1))
    window = case.error_window(chain)
    assert window.count("valid") == 2 and window.count("inconsistent") == 2
    for _ in range(2):
        small_window(case, tiny, 4, case.rng.sample(band, 6))

    case.send(model.reach_packet(2))
    small_window(case, tiny, 3, chain + case.rng.sample(band, 4))
    return case.write()


def case_window_order():
    case = TopCase("window_order", 404)
    config, tiny, directed, patches = mixed_configuration(case.rng)
    case.load(config)

    _, faults = patches[-1]
    patch_errors, _ = full_patch_errors(case, faults)
    window = small_window(case, tiny, 20, patch_errors)
    last = window.clusters[-1]
    assert (len(last.rows), len(last.columns)) == (PATCH_DETECTORS, PATCH_FAULTS)
    for _ in range(4):
        window = small_window(case, tiny, 30)
        assert window.count("valid") == 30

    # Then windows without a valid cluster, which leave the partitions idle, so that with the
    # output held only the window limit can stop the input. Status flags and oversized counts
    # differ from window to window.
    band = [f for f in range(model.FAULTS) if any(272 <= d < 928 for d in config.fault_detectors[f])]
    spare = code_faults_outside(config, case.rng, 2)

    def oversized_errors(count):
        while True:
            errors = case.rng.sample(band, count)
            clusters = case.clusters(model.syndrome_of(config, errors))
            if clusters and all(c.oversized and len(c.columns) < 100 for c in clusters):
                return errors

    plan = ["empty", "reach_bad", "empty", "oversized", "bad_packet", "empty", "oversized", "empty",
            "det_limit", "empty", "empty", "fault_limit", "oversized", "empty", "empty", "reach_bad",
            "oversized", "empty", "empty", "empty"]
    for kind in plan:
        errors = []
        if kind == "reach_bad":
            case.send(model.reach_packet(3))
        elif kind == "bad_packet":
            case.send([(1, 9 << 124 | 0x55)])
        elif kind == "det_limit":
            case.send(model.detector_packet(7, spare[:1] * 11, 11))
        elif kind == "fault_limit":
            case.send(model.fault_packet(spare[1], [1, 2, 3, 4]))
        elif kind == "oversized":
            errors = oversized_errors(case.rng.choice((1, 2)))
        window = case.error_window(errors)
        assert window.count("valid") == 0
    idle = case.stream.windows[-len(plan):]
    line, beats = case.write()
    return line + (f"; last {len(plan)} windows without a valid cluster, oversized clusters a window"
                   f" {[w.count('oversized') for w in idle]}, status flags {[w.flags for w in idle]}"), beats


def case_label_reuse():
    case = TopCase("label_reuse", 505)
    config, tiny, directed, patches = mixed_configuration(case.rng)
    case.load(config)
    used = tiny[:3]
    for _ in range(260):
        count = case.rng.choice((0, 1, 1, 2, 2, 3))
        errors = [case.rng.choice(case.rng.choice(used)) for _ in range(count)]
        case.error_window(errors)
    return case.write()


def code_faults_outside(config, rng, count):
    unused = [f for f in range(model.FAULTS) if not config.fault_detectors[f]]
    return rng.sample(unused, count)


def case_config_limits():
    case = TopCase("config_limits", 606)
    config, tiny, directed, patches = mixed_configuration(case.rng)
    case.load(config)
    chains = list(directed.chain_faults) + list(directed.long_faults) + [directed.single_fault]
    probe = chains + [tiny[0][0], tiny[1][2]]
    other = code_faults_outside(config, case.rng, 12)

    def probe_window(expected_flags):
        flipped = model.syndrome_of(case.stream.config, probe) ^ {directed.bare}
        window = case.window(flipped, probe)
        assert window.flags == expected_flags, (window.flags, expected_flags)
        return window

    base = probe_window(0)
    reference = base.records()[:-1]

    def same_as_base(window):
        assert [r & ~(0xFF << 52) for r in window.records()[:-1]] == \
            [r & ~(0xFF << 52) for r in reference]
        assert window.end_word() & ((1 << 44) - 1) == base.end_word() & ((1 << 44) - 1)

    case.send(model.detector_packet(256, other[:10], 11))
    case.send(model.detector_packet(261, other[:10], 15))
    same_as_base(probe_window(model.DET_LIMIT))

    case.send(model.fault_packet(directed.chain_faults[0], [256, 259, 264, 268]))
    case.send(model.fault_packet(directed.single_fault, [None, None, None, 265]))
    same_as_base(probe_window(model.FAULT_LIMIT))

    case.send(model.reach_packet(1))
    reach_one = probe_window(0)
    case.send(model.reach_packet(0))
    window = probe_window(model.REACH_BAD)
    assert window.records()[:-1] == [r + (1 << 52) for r in reach_one.records()[:-1]]
    case.send(model.reach_packet(3))
    probe_window(model.REACH_BAD)
    case.send(model.reach_packet(2))
    same_as_base(probe_window(0))

    case.send([(1, 9 << 124 | 0x123)])
    case.send([(1, 0)])
    same_as_base(probe_window(model.BAD_PACKET))

    case.send([(1, model.DETECTOR_PACKET << 124 | 10 << 16 | 262)])
    same_as_base(probe_window(model.BAD_PACKET))

    packet = model.detector_packet(263, other[:10])
    case.send([(0, packet[0][1]), (0, packet[1][1]), (0, model.reach_packet(1)[0][1]), (1, 15 << 124)])
    same_as_base(probe_window(model.BAD_PACKET))

    # In_last missing on one-beat packets and an unknown type, each discarding up to the next in_last
    case.send([(0, model.reach_packet(1)[0][1]), (0, 0), (1, model.reach_packet(1)[0][1])])
    case.send([(0, model.fault_packet(directed.single_fault, [264])[0][1]), (1, 0)])
    case.send([(0, 7 << 124), (0, model.SYNDROME_PACKET << 124), (1, 0)])
    same_as_base(probe_window(model.BAD_PACKET))

    # In_last early on headers and on a syndrome payload, then missing on a syndrome payload
    case.send([(1, model.RELIABILITY_PACKET << 124)])
    case.send([(1, model.SYNDROME_PACKET << 124)])
    stray = model.syndrome_packet({1, 2, 3, 700})
    case.send(stray[:3] + [(1, stray[3][1])])
    case.send([(0, data) for _, data in stray] + [(1, 0)])
    same_as_base(probe_window(model.BAD_PACKET))

    case.send(model.detector_packet(258, other[:10], 12))
    case.send(model.fault_packet(directed.long_faults[1], [261, 262, 270, 271]))
    case.send(model.reach_packet(3))
    case.send([(1, 6 << 124)])
    same_as_base(probe_window(model.DET_LIMIT | model.FAULT_LIMIT | model.REACH_BAD | model.BAD_PACKET))
    same_as_base(probe_window(0))

    # Reliability packets cut short. Three faults share two detectors, so the lowest reliability
    # alone decides the correction. A dropped packet keeps the words of its beats before the
    # malformed one, which is payload beat 255 when in_last is missing.
    def beat_of(fault):
        return 2 * (fault >> 5) + (fault & 1)

    twins = (268, 269)
    assert not any(config.detector_faults[d] for d in twins)
    unused = [f for f in range(model.FAULTS) if not config.fault_detectors[f]]
    early = case.rng.choice([f for f in unused if 0 < beat_of(f) < 100])
    middle = case.rng.choice([f for f in unused if 100 <= beat_of(f) < 200])
    final = case.rng.choice([f for f in unused if beat_of(f) == 255])
    faults = (early, middle, final)
    for detector in twins:
        case.send(model.detector_packet(detector, list(faults)))
    for fault in faults:
        case.send(model.fault_packet(fault, twins))

    def cut_window(malformed, complete, dropped, winner):
        values = [case.rng.randrange(256) for _ in range(model.FAULTS)]
        for fault, value in zip(faults, complete):
            values[fault] = value
        case.send(model.reliability_packet(values))
        for fault, value in zip(faults, dropped):
            values[fault] = value
        beats = model.reliability_packet(values)
        if malformed < 255:
            case.send(beats[:malformed + 1] + [(1, beats[malformed + 1][1])])
        else:
            case.send([(0, data) for _, data in beats] + [(1, 0)])
        case.send(model.syndrome_packet(set(twins)))
        window = case.stream.windows[-1]
        assert window.corrections == [winner] and window.flags == model.BAD_PACKET

    # Each kind of cut in both halves of the reliability buffer
    for malformed in (beat_of(middle), 255, 255, beat_of(middle)):
        if malformed < 255:
            cut_window(malformed, (200, 10, 150), (5, 3, 2), early)
        else:
            cut_window(malformed, (200, 150, 10), (5, 4, 2), middle)
    return case.write()


def seed_only(config, reach, cluster):
    # With the seed as the only flipped detector, no claim restarts the reach.
    return model.grow_cluster(config, reach, {cluster.seed}, {}, 0, cluster.seed)


def oversized_kinds(windows):
    oversized = [c for w in windows for c in w.clusters if c.oversized]
    rows_only = sum(len(c.rows) > model.ROWS and len(c.columns) <= model.COLUMNS for c in oversized)
    columns_only = sum(len(c.rows) <= model.ROWS and len(c.columns) > model.COLUMNS for c in oversized)
    largest = max(oversized, key=lambda c: (len(c.rows), len(c.columns)))
    return rows_only, columns_only, len(oversized) - rows_only - columns_only, largest


def case_random():
    case = TopCase("random", 707)
    code = Code(case.rng)
    add_band_code(code, list(range(0, 1000)), 1000, 24, (0.2, 0.45, 0.35))
    band = [f for f in range(model.FAULTS) if code.config.fault_detectors[f]]
    add_band_code(code, list(range(1000, model.DETECTORS)), 64, 6, (0.5, 0.35, 0.15))
    taken = set(band)
    dense = [f for f in range(model.FAULTS) if code.config.fault_detectors[f] and f not in taken]
    case.load(code.config)

    # The grower searches an oversized cluster one detector at a time, so every cluster is held
    # within 80 rows and 120 columns to keep the bench short. A window with errors in the dense
    # part must grow a cluster past the column limit alone, made oversized by a restarted reach.
    plan = [(2, 8, 0, 0), (2, 15, 3, 2), (2, 20, 0, 0), (2, 25, 0, 4), (2, 30, 0, 0), (2, 12, 0, 6),
            (1, 30, 0, 0), (1, 90, 0, 3), (1, 160, 0, 0), (2, 4, 0, 2), (2, 35, 3, 0), (2, 25, 0, 3)]
    for reach, band_errors, dense_errors, noise in plan:
        if reach != case.stream.config.reach:
            case.send(model.reach_packet(reach))
        while True:
            errors = case.rng.sample(band, band_errors) + case.rng.sample(dense, dense_errors)
            noise_flips = set(case.rng.sample(range(model.DETECTORS), noise))
            flipped = model.syndrome_of(code.config, errors) ^ noise_flips
            clusters = case.clusters(flipped)
            if any(len(c.rows) > 80 or len(c.columns) > 120 for c in clusters):
                continue
            restarted = [c for c in clusters if len(c.rows) <= model.ROWS and len(c.columns) > model.COLUMNS
                         and not seed_only(code.config, reach, c).oversized]
            if restarted or not dense_errors:
                break
        case.window(flipped, errors)

    rows_only, columns_only, both, largest = oversized_kinds(case.stream.windows)
    assert rows_only and columns_only
    line, beats = case.write()
    return line + (f"; oversized past the row limit only {rows_only}, the column limit only {columns_only},"
                   f" both {both}, largest {len(largest.rows)}x{len(largest.columns)};"
                   f" cluster sizes {sizes_line(case.stream.windows)}"), beats


def case_short():
    case = TopCase("short", 808)
    config, tiny, directed, patches = mixed_configuration(case.rng)
    case.load(config)
    small_window(case, tiny, 3, directed.chain_faults)
    return case.write()


def case_touching():
    case = TopCase("touching", 909)
    code = Code(case.rng)
    tiny = add_tiny_components(code, 0, 64)
    mismatched = Mismatched(code)
    add_band_code(code, list(range(320, 1024)), 1000, 12)
    case.load(code.config)
    assert not code.config.one_incidence()
    band = [f for f in range(model.FAULTS) if any(d >= 320 for d in code.config.fault_detectors[f])]

    everything = [name for name in mismatched.groups if name != "fault_row_short_alone"]
    plan = [(2, ["fault_row_short", "detector_row_short", "cancel", "label_lane"], 4, 5),
            (2, ["second_layer", "no_solution", "later_claim", "two_earlier"], 3, 5),
            (2, ["reached_first", "fault_row_short_alone"], 5, 6),
            (1, ["fault_row_short", "cancel", "second_layer", "label_lane"], 4, 5),
            (1, ["detector_row_short", "no_solution", "later_claim", "two_earlier", "reached_first"], 3, 5),
            (1, [], 6, 8),
            (2, everything, 4, 4)]
    for reach, names, components, band_errors in plan:
        if reach != case.stream.config.reach:
            case.send(model.reach_packet(reach))
        errors = [case.rng.choice(faults) for faults in case.rng.sample(tiny, components)]
        errors += case.rng.sample(band, band_errors)
        extra = set()
        touching = 0
        for name in names:
            group_errors, group_extra, touches = mismatched.groups[name]
            errors += group_errors
            extra |= set(group_extra)
            touching += touches[reach - 1]
        window = case.window(model.syndrome_of(code.config, errors) ^ extra, errors)
        assert window.count("touching") == touching, (window.number, window.count("touching"), touching)
        assert window.count("inconsistent") == int("no_solution" in names)
        if "cancel" in names:
            assert mismatched.cancel_error in window.corrections
            assert mismatched.cancel_fault not in window.corrections
    return case.write()


def independent_errors(config, faults, count, rng):
    # Errors whose columns are independent, so with the lowest reliabilities they are the correction.
    chosen = []
    vectors = []
    for fault in rng.sample(faults, len(faults)):
        vector = sum(1 << d for d in config.fault_detectors[fault])
        if model.gf2_rank(vectors + [vector]) > len(vectors):
            chosen.append(fault)
            vectors.append(vector)
        if len(chosen) == count:
            return chosen
    raise RuntimeError("patch rank below the error count")


def case_hold_fill():
    case = TopCase("hold_fill", 1313)
    code = Code(case.rng)

    # Eight partitions in turn take full patches with many corrections, then one takes a tiny
    # cluster and the others a second patch, so that the patches fill their partitions while the
    # output is held. The last two patches reach the one partition with a free slot back to back.
    layout = []
    first = 0
    for kind in ["patch"] * 8 + ["tiny"] + ["patch"] * 7 + ["patch", "part", "tail"]:
        if kind in ("patch", "part"):
            layout.append((kind, add_patch(code, first)))
            first += PATCH_DETECTORS
        else:
            layout.append((kind, add_tiny_components(code, first, 4)))
            first += 16

    # One more patch for window 21 alone, shaped by its own generator so that windows 0 to 19
    # keep their errors and reliabilities
    faults = code.take_faults(PATCH_FAULTS)
    for fault, edge in zip(faults, patch_shape(random.Random(case.seed + 1))):
        code.add(fault, sorted(first + d for d in edge))
    layout.append(("extra", (list(range(first, first + PATCH_DETECTORS)), faults)))
    case.load(code.config)
    config = code.config
    tiny = [faults for kind, part in layout if kind in ("tiny", "tail") for faults in part]

    def patch_errors(faults):
        while True:
            errors = independent_errors(config, faults, 28, case.rng)
            grown = case.clusters(model.syndrome_of(config, errors))
            if len(grown) == 1 and len(grown[0].columns) == PATCH_FAULTS:
                return errors

    def error_packets(errors):
        flipped = model.syndrome_of(config, errors)
        clusters = [c for c in case.clusters(flipped) if not c.oversized]
        reliabilities = assign_reliabilities(case.rng, clusters, errors)
        return model.reliability_packet(reliabilities) + model.syndrome_packet(flipped)

    def window_packets(kind):
        if kind == "one_each":
            return error_packets([case.rng.choice(faults) for faults in tiny])
        if kind == "follow":
            return error_packets([case.rng.choice(faults) for faults in tiny[-2:]])
        errors = []
        low = set()
        filling = kind in ("fill", "fill_all")
        for part_kind, part in layout:
            if part_kind == "extra" and kind != "fill_all":
                continue
            if part_kind in ("patch", "extra") or (part_kind == "part" and filling):
                chosen = patch_errors(part[1])
                errors += chosen
                low |= set(chosen)
            elif part_kind == "part":
                # The cluster that waits in a slot has an odd row count, which the row load must
                # count exactly
                while True:
                    part_errors = case.rng.sample(part[1], case.rng.randint(1, 4))
                    grown = case.clusters(model.syndrome_of(config, part_errors))
                    if (len(grown) == 1 and not grown[0].oversized and len(grown[0].rows) % 2
                            and len(grown[0].rows) > 8):
                        break
                errors += part_errors
            elif filling:
                if part_kind == "tail":
                    errors.append(case.rng.choice(part[0]))
            elif part_kind == "tiny":
                errors.append(case.rng.choice(case.rng.choice(part)))
            else:
                errors += [case.rng.choice(faults) for faults in case.rng.sample(part, 2)]
        flipped = model.syndrome_of(config, errors)
        clusters = [c for c in case.clusters(flipped) if not c.oversized]
        reliabilities = assign_reliabilities(case.rng, clusters)
        for cluster in clusters:
            ranked = [f for f in cluster.columns if f in low]
            others = [f for f in cluster.columns if f not in low]
            if ranked:
                values = case.rng.sample(range(len(ranked)), len(ranked))
                values += case.rng.sample(range(len(ranked), 256), len(others))
                for fault, value in zip(ranked + others, values):
                    reliabilities[fault] = value
        return model.reliability_packet(reliabilities) + model.syndrome_packet(flipped)

    # Windows 0 to 17 start on idle partitions. One tiny cluster for each partition in window 8
    # changes its slot order, so that later windows leave their waiting cluster in the other slot.
    # Window 18 holds 17 patches and a tiny cluster, and it finishes growing while the output is
    # held only if every partition takes a second patch. Window 19 follows it at once.
    # The bench resets the DUT before window 20, which gives each partition one tiny cluster, so
    # every partition takes the first patch of window 21 into slot 1 and its second into slot 0.
    # Window 21 holds 18 patches and a tiny cluster, one patch more than window 18, which leaves
    # no spare place: it finishes growing only if every partition holds two patches. Window 22
    # follows it at once.
    kinds = ["patches"] * 8 + ["one_each"] + ["patches"] * 9 + ["fill", "follow"]
    kinds += ["one_each", "fill_all", "follow"]
    for kind in kinds:
        case.send(window_packets(kind))
        window = case.stream.windows[-1]
        assert not any(c.tied for c in window.clusters)
        if kind == "one_each":
            assert len(window.clusters) == 8
        if kind in ("patches", "fill", "fill_all"):
            big = [c for c in window.clusters if len(c.rows) == PATCH_DETECTORS]
            patches = {"patches": 16, "fill": 17, "fill_all": 18}[kind]
            assert len(big) == patches
            assert all(len(c.corrections) == 28 for c in big)
            assert len(window.clusters) == (20 if kind == "patches" else patches + 1)
    line, beats = case.write()
    return line + f"; cluster sizes (rows x columns) {sizes_line(case.stream.windows)}", beats


def add_twin_chains(code, first_detector, count, length=8):
    # Chains whose every link has a twin fault on the same two detectors, so that a tie
    # between the twins decides which of them is corrected.
    chains = []
    for k in range(count):
        detectors = list(range(first_detector + length * k, first_detector + length * (k + 1)))
        links = []
        for a, b in zip(detectors, detectors[1:]):
            pair = code.take_faults(2)
            for fault in pair:
                code.add(fault, [a, b])
            links.append(pair)
        ends = code.take_faults(2)
        code.add(ends[0], [detectors[0]])
        code.add(ends[1], [detectors[-1]])
        chains.append((links, ends))
    return chains


def add_index_twins(code, first_detector, count):
    # Pairs of flipped detectors whose lower row names six faults, with the twins on both
    # detectors as columns 3 and 5 and the other four on the lower detector alone. The twins are
    # consecutive indices with bit 4 clear in both, so only their low four bits order them. Faults
    # come from the end of the free list, so that the chains keep their fault indices.
    clusters = []
    for k in range(count):
        seed, partner = first_detector + 2 * k, first_detector + 2 * k + 1
        low = next(f for f in reversed(code.free_faults) if f % 32 < 15 and f + 1 in code.free_faults)
        twins = [low, low + 1]
        for fault in twins:
            code.free_faults.remove(fault)
        singles = [code.free_faults.pop() for _ in range(4)]
        for fault in singles[:3]:
            code.add(fault, [seed])
        code.add(twins[0], [seed, partner])
        code.add(singles[3], [seed])
        code.add(twins[1], [seed, partner])
        clusters.append((singles, twins))
    return clusters


def case_ties():
    case = TopCase("ties", 1313)
    code = Code(case.rng)
    chains = add_twin_chains(code, 0, 100)
    index_twins = add_index_twins(code, 800, 24)
    case.load(code.config)

    differing = 0
    for _ in range(8):
        errors = []
        for links, ends in case.rng.sample(chains, 24):
            for pair in case.rng.sample(links, case.rng.randint(1, 2)):
                errors.append(case.rng.choice(pair))
        flipped = model.syndrome_of(code.config, errors)
        levels = [0, 255] + case.rng.sample(range(1, 255), 2)
        reliabilities = [case.rng.choice(levels) for _ in range(model.FAULTS)]
        for links, ends in chains:
            for pair in links:
                if case.rng.random() < 0.8:
                    reliabilities[pair[1]] = reliabilities[pair[0]]
        arrival = model.Stream(ties="arrival")
        arrival.config = case.stream.config
        arrival.feed(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
        case.send(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
        window = case.stream.windows[-1]
        assert window.count("valid") == len(window.clusters) and any(c.tied for c in window.clusters)
        differing += window.corrections != arrival.windows[-1].corrections

    # Two windows of twelve twin clusters each, so that every partition solves some. The twins
    # share their cluster's lowest reliability, and the lower index is the correction.
    for first in (0, 12):
        chosen = index_twins[first:first + 12]
        errors = [twins[0] for singles, twins in chosen]
        flipped = model.syndrome_of(code.config, errors)
        reliabilities = [case.rng.randrange(1, 256) for _ in range(model.FAULTS)]
        for singles, twins in chosen:
            for fault, value in zip(singles, case.rng.sample(range(1, 256), 4)):
                reliabilities[fault] = value
            for fault in twins:
                reliabilities[fault] = 0
        case.send(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
        window = case.stream.windows[-1]
        assert window.count("valid") == 12 and all(c.tied for c in window.clusters)
        assert sorted(window.corrections) == sorted(errors)
    line, beats = case.write()
    return line + f"; {differing} windows whose corrections differ in arrival order", beats


def case_touching_gaps():
    # Every detector row is empty but that of 10 + gap, which names a fault whose row holds 10
    # as well. With every detector flipped, each detector is a cluster of its own, and only the
    # cluster of 10 + gap reaches a detector of an earlier cluster.
    case = TopCase("touching_gaps", 1414)
    gaps = (1, 255, 256, 257, 511, 512, 768, 1000)
    faults = case.rng.sample(range(model.FAULTS), len(gaps))
    code = Code(case.rng)
    code.add_mismatch(faults[0], [10, 10 + gaps[0]], [10 + gaps[0]])
    case.load(code.config)
    case.send(model.reach_packet(1))
    everything = set(range(model.DETECTORS))
    for k, (gap, fault) in enumerate(zip(gaps, faults)):
        if k:
            case.send(model.detector_packet(10 + gaps[k - 1], []))
            case.send(model.detector_packet(10 + gap, [fault]))
            case.send(model.fault_packet(fault, [10, 10 + gap]))
        window = case.window(everything)
        assert window.count("valid") == model.DETECTORS and window.count("inconsistent") == model.DETECTORS
        assert window.count("touching") == 1 and not window.corrections
    line, beats = case.write()
    return line + f"; detector 10 + gap for gaps {list(gaps)}", beats


def case_config_reset():
    # Pairs of detectors from 944 up share one fault. Each trial is a long window of single
    # detectors and one pair, then a packet that empties the row of one detector of another pair
    # or cuts its fault down to that detector, and a window on the changed pair. A detector-row trial also
    # holds the same window with the row as it was and a stray payload beat before it, for a
    # packet that a reset cuts after its header.
    case = TopCase("config_reset", 1515)
    code = Code(case.rng)
    pairs = []
    for x in range(944, model.DETECTORS, 2):
        fault = code.take_faults(1)[0]
        code.add(fault, [x, x + 1])
        pairs.append((x, fault))
    case.load(code.config)
    case.send(model.reach_packet(1))

    chosen = case.rng.sample(pairs, 24)
    changed, spare = chosen[:12], chosen[12:]
    outcomes = []
    for trial, ((x, fault), (other, _)) in enumerate(zip(changed, spare)):
        flipped = set(case.rng.sample(range(944), 380)) | {other, other + 1}
        window = case.window(flipped)
        assert window.count("valid") == 381
        if trial % 2 == 0:
            case.send(model.detector_packet(x, []))
        else:
            case.send(model.fault_packet(fault, [x]))
        window = case.window({x, x + 1})
        outcomes.append(tuple(window.count(kind) for kind in ("valid", "inconsistent", "touching")))
        if trial % 2 == 0:
            assert outcomes[-1] == (2, 2, 1) and not window.corrections
            case.send(model.detector_packet(x, [fault]))
            case.send([(1, 0)])
            window = case.window({x, x + 1})
            assert window.corrections == [fault] and window.flags == model.BAD_PACKET
        else:
            assert outcomes[-1] == (2, 1, 1) and window.corrections == [fault]
    line, beats = case.write()
    return line + (f"; {len(changed)} trials, valid, inconsistent and touching after a detector-row packet "
                   f"{outcomes[0]}, after a fault-row packet {outcomes[1]}"), beats


def case_reset_edge():
    # Fault rows that hold one of the two detectors whose rows name them. A fault-row packet
    # that a reset meets in its first cycle completes each of them. The last one follows a reach
    # packet, which the port has taken once the window has grown, so the port is open for it.
    case = TopCase("reset_edge", 1616)
    code = Code(case.rng)
    tiny = add_tiny_components(code, 0, 64)
    broken = []
    for x in (600, 610, 620):
        fault = code.take_faults(1)[0]
        code.add_mismatch(fault, [x], [x, x + 1])
        broken.append((x, fault))
    emptied = code.take_faults(1)[0]
    code.add(emptied, [630, 631])
    case.load(code.config)
    for x, fault in broken:
        small_window(case, tiny, 4)
        if x == 620:
            case.send(model.reach_packet(2))
        case.send(model.fault_packet(fault, [x, x + 1]))
        errors = [case.rng.choice(faults) for faults in case.rng.sample(tiny, 3)]
        window = case.window(model.syndrome_of(case.stream.config, errors) | {x, x + 1}, errors)
        assert fault in window.corrections and not window.count("touching")

    # A detector-row packet behind a reach packet, whose payload beat a reset meets in its first
    # cycle: the port is open for it, and a payload that moves then completes the packet.
    small_window(case, tiny, 4)
    case.send(model.reach_packet(2))
    case.send(model.detector_packet(630, []))
    window = case.window({630, 631})
    assert tuple(window.count(kind) for kind in ("valid", "inconsistent", "touching")) == (2, 2, 1)
    return case.write()


def case_shift_tables():
    # One single-detector fault a detector, so a window with every detector flipped reads every
    # detector row and the fault row of every fault that a detector row names. The same window
    # comes before the shifts and after them.
    case = TopCase("shift_tables", 1717)
    code = Code(case.rng)
    for detector in range(model.DETECTORS):
        code.add(code.take_faults(1)[0], [detector])
    case.load(code.config)
    banks = Counter(sum(map(int, f"{f:012b}")) & 1 for f in range(model.FAULTS) if code.config.fault_detectors[f])
    everything = set(range(model.DETECTORS))
    reliabilities = [case.rng.randrange(256) for _ in range(model.FAULTS)]
    for _ in range(2):
        case.send(model.reliability_packet(reliabilities) + model.syndrome_packet(everything))
        window = case.stream.windows[-1]
        assert window.count("valid") == model.DETECTORS and not window.count("inconsistent")
        assert len(window.corrections) == model.DETECTORS
    line, beats = case.write()
    return line + f"; fault-to-detector banks of the faults in use {dict(sorted(banks.items()))}", beats


# REVIEW CASES
# These cases hold errors that the requirements ask to be corrected but that the specification's
# cluster rules leave uncorrected. Their expect files give the injected errors as each window's
# correction, not the model's output, and the bench accepts any correction with the window's
# syndrome.

class ReviewCase(TopCase):
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.injected = []
        self.notes = []

    def review_window(self, errors, note, layers=2):
        config = self.stream.config
        flipped = model.syndrome_of(config, errors)
        near = set(flipped)
        for _ in range(layers):
            near |= {other for detector in near for fault in config.detector_faults[detector]
                     for other in config.fault_detectors[fault]}
        in_play = sorted({fault for detector in near for fault in config.detector_faults[detector]})
        values = sorted(self.rng.sample(range(256), len(in_play)))
        others = [fault for fault in in_play if fault not in errors]
        self.rng.shuffle(others)
        reliabilities = [self.rng.randrange(256) for _ in range(model.FAULTS)]
        for fault, value in zip(sorted(errors) + others, values):
            reliabilities[fault] = value
        self.send(model.reliability_packet(reliabilities) + model.syndrome_packet(flipped))
        window = self.stream.windows[-1]
        self.injected.append(sorted(errors))
        counts = ", ".join(f"{kind} {window.count(kind)}"
                           for kind in ("valid", "oversized", "inconsistent"))
        sizes = " ".join(f"{len(c.rows)}x{len(c.columns)}" for c in window.clusters)
        self.notes.append(f"window {window.number} ({note}): injected {sorted(errors)}, "
                          f"the specification gives {counts}, clusters {sizes}, "
                          f"corrections {window.corrections}")
        return window

    def write(self):
        comment = (f"generated by model/gen_cases.py (top/{self.name}, seed {self.seed}), "
                   f"expecting the injected errors as corrections")
        words = [last << 128 | data for last, data in self.beats]
        records = []
        for window, errors in zip(self.stream.windows, self.injected):
            records += [model.CORRECTION_RECORD << 60 | window.number << 52 | fault for fault in errors]
            records.append(model.END_RECORD << 60 | window.number << 52 | window.flags << 44)
        model.write_hex(CASES / "top" / f"{self.name}.in.hex", comment, words, 33)
        model.write_hex(CASES / "top" / f"{self.name}.expect.hex", comment, records, 16)
        line, beats = top_summary(self)
        return "\n  ".join([line] + self.notes), beats


def case_review_oversized(rule="frozen"):
    case = ReviewCase("review_oversized", 1111) if rule == "frozen" else RevisedCase("review_oversized", 1111)
    code = Code(case.rng)
    side = 6
    first = 200

    # Cubic lattice on a 6 x 6 x 6 torus: two detectors a fault and six faults a detector
    def detector(x, y, z):
        return first + x % side + side * (y % side) + side * side * (z % side)

    edge = {}
    for x in range(side):
        for y in range(side):
            for z in range(side):
                for step in ((1, 0, 0), (0, 1, 0), (0, 0, 1)):
                    ends = (detector(x, y, z), detector(x + step[0], y + step[1], z + step[2]))
                    fault = code.take_faults(1)[0]
                    code.add(fault, sorted(ends))
                    edge[frozenset(ends)] = fault
    assert all(code.degree(d) == 6 for d in range(first, first + side ** 3))
    case.load(code.config)

    def fault(a, b):
        return edge[frozenset((detector(*a), detector(*b)))]

    window = case.review_window([fault((2, 2, 2), (3, 2, 2))],
                                "R = 2, one error between neighbours A and B")
    if rule == "frozen":
        assert window.count("oversized") == 1 and not window.corrections
        assert len(window.clusters[0].columns) == 57
    else:
        assert window.count("cut_short") == 1 and window.corrections == case.injected[-1]

    case.send(model.reach_packet(1))
    window = case.review_window([fault((1, 4, 3), (1, 5, 3))],
                                "R = 1, one error between neighbours A and B")
    assert window.corrections == case.injected[-1]

    window = case.review_window([fault((1, 1, 4), (2, 1, 4)), fault((2, 1, 4), (3, 1, 4))],
                                "R = 1, two errors in line A-U-B")
    if rule == "frozen":
        assert window.count("inconsistent") == 2 and not window.corrections
    else:
        assert len(window.clusters) == 1 and window.corrections == case.injected[-1]
    return case.write()


def case_review_touching(rule="frozen"):
    case = ReviewCase("review_touching", 1212) if rule == "frozen" else RevisedCase("review_touching", 1212)
    code = Code(case.rng)
    chain = list(range(600, 608))
    links = code.take_faults(len(chain) - 1)
    for k, fault in enumerate(links):
        code.add(fault, [chain[k], chain[k + 1]])
    case.load(code.config)

    window = case.review_window([links[2]], "R = 2, one error on fault 2-3")
    assert window.corrections == case.injected[-1]

    window = case.review_window(links[2:5], "R = 2, errors on faults 2-3, 3-4 and 4-5")
    if rule == "frozen":
        assert window.count("inconsistent") == 2 and window.count("touching") == 0
        assert [len(c.rows) for c in window.clusters] == [5, 5]
    else:
        assert len(window.clusters) == 1 and window.clusters[0].probes == 2
        assert window.corrections == case.injected[-1]
    return case.write()


def open_lattice(code, sides):
    # Periodic in x and y, open in z with a one-detector fault on each end face
    def detector(x, y, z):
        return x % sides[0] + sides[0] * (y % sides[1]) + sides[0] * sides[1] * z

    edge = {}
    for z in range(sides[2]):
        for y in range(sides[1]):
            for x in range(sides[0]):
                ends = [(x + 1, y, z), (x, y + 1, z)] + ([(x, y, z + 1)] if z + 1 < sides[2] else [])
                for end in ends:
                    pair = (detector(x, y, z), detector(*end))
                    fault = code.take_faults(1)[0]
                    code.add(fault, sorted(pair))
                    edge[frozenset(pair)] = fault
                if z in (0, sides[2] - 1):
                    code.add(code.take_faults(1)[0], [detector(x, y, z)])
    return detector, edge


def case_review_lattice(rule="frozen"):
    case = ReviewCase("review_lattice", 1818) if rule == "frozen" else RevisedCase("review_lattice", 1818)
    code = Code(case.rng)
    detector, edge = open_lattice(code, (8, 8, 16))
    assert all(code.degree(d) == 6 for d in range(model.DETECTORS))
    case.load(code.config)

    def fault(a, b):
        return edge[frozenset((detector(*a), detector(*b)))]

    corners = [(2, 2, 3), (5, 5, 12), (2, 5, 12), (5, 2, 3)]
    corners += [(case.rng.randint(2, 5), case.rng.randint(2, 5), case.rng.randint(3, 12)) for _ in range(2)]
    for x, y, z in corners:
        window = case.review_window([fault((x, y, z), (x + 1, y, z))],
                                    f"R = 2, one error between ({x}, {y}, {z}) and ({x + 1}, {y}, {z})")
        if rule == "frozen":
            assert window.count("oversized") == 1 and not window.count("valid")
            assert len(window.clusters[0].rows) == 38 and not window.corrections
        else:
            assert window.corrections == case.injected[-1]

    case.send(model.reach_packet(1))
    for step in ((1, 0, 0), (0, 1, 0), (0, 0, 1)):
        start = (case.rng.randint(2, 4), case.rng.randint(2, 4), case.rng.randint(3, 10))
        middle = tuple(a + b for a, b in zip(start, step))
        end = tuple(a + b for a, b in zip(middle, step))
        window = case.review_window([fault(start, middle), fault(middle, end)],
                                    f"R = 1, two errors in line from {start} to {end}")
        if rule == "frozen":
            assert len(window.clusters) == 2 and window.count("inconsistent") == 2 and not window.corrections
        else:
            assert window.corrections == case.injected[-1]
    return case.write()


def case_review_chain(rule="frozen"):
    case = ReviewCase("review_chain", 1919) if rule == "frozen" else RevisedCase("review_chain", 1919)
    code = Code(case.rng)
    bases = (0, 124, 253, 510, 765, 1016)
    chains = {}
    for base in bases:
        links = code.take_faults(7)
        for k, link in enumerate(links):
            code.add(link, [base + k, base + k + 1])
        chains[base] = links
    case.load(code.config)

    for base in bases:
        window = case.review_window(chains[base][2:5], f"R = 2, chain from {base}, errors on links 2 to 4")
        if rule == "frozen":
            first, second = window.clusters
            assert first.inconsistent and second.inconsistent and not window.count("touching")
            assert set(first.rows) & set(second.rows) == {base + 3, base + 4}
            assert set(first.columns) & set(second.columns) == {chains[base][3]}
        else:
            assert len(window.clusters) == 1 and (len(window.clusters[0].rows), len(window.clusters[0].columns)) == (8, 7)
            assert window.corrections == case.injected[-1]
    return case.write()


# REVISED RULE CASES
# These cases follow the revised growth rule, which the frozen RTL does not implement yet.
# They are written to tests/cases/top_revised, with the model's output as the expect file.

class RevisedCase(ReviewCase):
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.stream = model.Stream(rule="revised")

    def clusters(self, flipped):
        config = self.stream.config
        return model.grow_window(config, config.reach, flipped, rule="revised")

    def review_window(self, errors, note, layers=2):
        window = super().review_window(errors, note, layers)
        config = self.stream.config
        reliabilities = self.stream.halves[window.number & 1]
        frozen = model.grow_window(config, config.reach, window.flipped)
        toggles = set()
        for cluster in frozen:
            if not cluster.oversized:
                model.solve_cluster(config, cluster, reliabilities)
                toggles ^= set(cluster.corrections)
        counts = ", ".join(f"{kind.replace('_', ' ')} {window.count(kind)}"
                           for kind in ("valid", "cut_short", "inconsistent", "touching"))
        self.notes[-1] = (f"window {window.number} ({note}): injected {self.injected[-1]}, "
                          f"the revised rule gives {counts}, clusters {cluster_text(window.clusters)}, "
                          f"corrections {window.corrections}; the frozen rule gives clusters "
                          f"{cluster_text(frozen)}, corrections {sorted(toggles)}")
        return window

    def write(self):
        comment = f"generated by model/gen_cases.py (top_revised/{self.name}, seed {self.seed})"
        words = [last << 128 | data for last, data in self.beats]
        model.write_hex(CASES / "top_revised" / f"{self.name}.in.hex", comment, words, 33)
        model.write_hex(CASES / "top_revised" / f"{self.name}.expect.hex", comment,
                        model.top_records(self.stream.windows), 16)
        windows = self.stream.windows
        total = {kind: sum(w.count(kind) for w in windows)
                 for kind in ("valid", "cut_short", "inconsistent", "touching")}
        corrections = sum(len(w.corrections) for w in windows)
        line = (f"top_revised/{self.name}: {len(self.beats)} beats, {len(windows)} windows, "
                f"clusters valid {total['valid']} cut short {total['cut_short']} "
                f"inconsistent {total['inconsistent']} touching {total['touching']}, "
                f"{corrections} corrections")
        return "\n  ".join([line] + self.notes), len(self.beats)


def cluster_text(clusters):
    words = []
    for cluster in clusters:
        marks = [f"{len(cluster.generations)} generations"] if len(cluster.generations) > 1 else []
        marks += ["probe merge"] * any(kind == "probe" for kind, _ in cluster.generations)
        marks += ["cut short"] * cluster.cut_short + ["oversized"] * cluster.oversized
        marks += ["touching"] * cluster.touching + ["inconsistent"] * cluster.inconsistent
        words.append(f"{len(cluster.rows)}x{len(cluster.columns)}" + (f" ({', '.join(marks)})" if marks else ""))
    return ", ".join(words) or "none"


def cubic_lattice(code, side, first, steps=((1, 0, 0), (0, 1, 0), (0, 0, 1))):
    # Torus of detectors, one fault for each neighbouring pair; two steps give a square lattice
    dimensions = len(steps)

    def detector(point):
        return first + sum(point[k] % side * side ** k for k in range(dimensions))

    edge = {}
    for index in range(side ** dimensions):
        point = [index // side ** k % side for k in range(dimensions)]
        for step in steps:
            ends = (detector(point), detector([point[k] + step[k] for k in range(dimensions)]))
            fault = code.take_faults(1)[0]
            code.add(fault, sorted(ends))
            edge[frozenset(ends)] = fault
    return detector, edge


def add_path(code, detectors, ends=(True, True)):
    links = []
    for a, b in zip(detectors, detectors[1:]):
        links.append(code.take_faults(1)[0])
        code.add(links[-1], [a, b])
    boundary = []
    for detector, wanted in zip((detectors[0], detectors[-1]), ends):
        if wanted:
            boundary.append(code.take_faults(1)[0])
            code.add(boundary[-1], [detector])
    return links, boundary


def add_single_faults(code, detector, count):
    faults = code.take_faults(count)
    for fault in faults:
        code.add(fault, [detector])
    return faults


def add_probe_pair(code, first, fill, kind):
    # Errors a0-a1 and b0-b1, three fault layers apart through a1-x-y-b0. The first
    # cluster's own reach is filled to a chosen size, which decides whether it probes.
    a0, a1, x, y, b0, b1 = range(first, first + 6)
    error_a, link_ax, link_xy, link_yb, error_b = add_path(code, [a0, a1, x, y, b0, b1], (False, True))[0]
    spare = first + 6
    if kind == "columns":
        # Five leaves of a0, each with single faults that land in layer 2
        leaves = list(range(spare, spare + 5))
        for leaf in leaves:
            code.add(code.take_faults(1)[0], [a0, leaf])
        for k in range(fill):
            add_single_faults(code, leaves[k % len(leaves)], 1)
        spare += 5
    else:
        # Three-detector faults on a0 and a1 in layer 1, then one two-detector fault for an odd count
        for k in range(fill // 2):
            code.add(code.take_faults(1)[0], [a0 if k < 9 else a1, spare, spare + 1])
            spare += 2
        if fill % 2:
            code.add(code.take_faults(1)[0], [a1, spare])
            spare += 1
    return [error_a, error_b], spare


def fan_structure(code, first, shape):
    # Error s-t, with neighbours of s and t that push layer 1 or layer 2 past a limit
    s, t = first, first + 1
    error = code.take_faults(1)[0]
    code.add(error, [s, t])
    spare = first + 2
    if shape == "layer_1":
        for centre in (s, t):
            for _ in range(9):
                code.add(code.take_faults(1)[0], [centre, spare, spare + 1])
                spare += 2
        return error, spare
    for centre in (s, t):
        for _ in range(4):
            if shape == "rows":
                leaves = (spare, spare + 1)
                code.add(code.take_faults(1)[0], [centre, *leaves])
                spare += 2
                for leaf in leaves:
                    code.add(code.take_faults(1)[0], [leaf, spare, spare + 1])
                    spare += 2
            else:
                code.add(code.take_faults(1)[0], [centre, spare])
                add_single_faults(code, spare, 9)
                spare += 1
    return error, spare


def probe_merge_code(code, first=10):
    detectors = [first, first + 1, first + 10, first + 20, first + 30, first + 31]
    error_a, f1, f2, f3, error_b = add_path(code, detectors, (False, False))[0]
    boundary = [add_single_faults(code, detectors[0], 1)[0], add_single_faults(code, detectors[-1], 1)[0]]
    return [error_a, error_b], boundary


def case_revised_probe_merge():
    case = RevisedCase("probe_merge", 2101)
    code = Code(case.rng)
    errors, boundary = probe_merge_code(code)
    case.load(code.config)

    window = case.review_window(errors, "R = 2, errors at 10-11 and 40-41, joined through 11-x-y-40")
    assert len(window.clusters) == 1 and ("probe", [40]) in window.clusters[0].generations
    assert window.corrections == sorted(errors) and not window.count("cut_short")

    window = case.review_window(errors[:1], "R = 2, the error at 10-11 alone")
    assert window.corrections == errors[:1] and window.clusters[0].probes == 1

    case.send(model.reach_packet(1))
    window = case.review_window(errors, "R = 1, both errors, four fault layers beyond the probe")
    assert len(window.clusters) == 2 and window.corrections == sorted(errors)
    return case.write()


def line_code(code, first, errors):
    # Errors p0-p1, p2-p3 and so on, with p1-u-p2 between neighbours. Numbers rise from the
    # middle error outwards, so the seed is in the middle and generations come in pairs.
    flipped = 2 * errors
    middle = flipped // 2 - 1
    rank = sorted(range(flipped), key=lambda j: (abs(j - middle), j))
    point = {j: first + rank.index(j) for j in range(flipped)}
    gaps = [first + flipped + k for k in range(errors - 1)]
    path = []
    for k in range(errors):
        path += [point[2 * k], point[2 * k + 1]] + ([gaps[k]] if k < errors - 1 else [])
    links, boundary = add_path(code, path)
    return [links[3 * k] for k in range(errors)], point


def case_revised_line_rows():
    case = RevisedCase("line_rows", 2102)
    code = Code(case.rng)
    errors, point = line_code(code, 100, 17)
    case.load(code.config)

    # The ROWS rule stops the first cluster at 31 claims, whose unflipped neighbours take layer 1
    # past ROWS. It is cut short with no column and inconsistent, and only the two end
    # clusters are solved. Their two corrections hold one of the errors and one fault that
    # is none, so 16 errors stay uncorrected.
    window = case.review_window(errors, "R = 2, seventeen errors in a line, each three fault layers from the next, "
                                        "first cluster cut short in layer 1, two corrections")
    first, *later = window.clusters
    assert len(first.claimed) == 31 and first.closed_by == "rows"
    assert all(len(generation) == 2 for kind, generation in first.generations[1:])
    assert first.cut_short and not first.columns and first.inconsistent
    assert {d for c in later for d in c.claimed} == {point[0], point[32], point[33]}
    assert all(c.seed in (point[0], point[32]) and c.touching for c in later)
    assert not any(c.grown & set(first.claimed) for c in later), "a later cluster grew from the first"
    assert len(set(window.corrections) - set(errors)) == 1 and len(set(errors) - set(window.corrections)) == 16

    window = case.review_window(errors[:8], "R = 2, the first eight errors of the line, one whole cluster")
    assert len(window.clusters) == 1 and window.corrections == sorted(errors[:8])
    return case.write()


def independent_full_patch(case, faults):
    config = case.stream.config
    for attempt in range(500):
        errors = independent_errors(config, faults, case.rng.randint(4, 8), case.rng)
        clusters = case.clusters(model.syndrome_of(config, errors))
        if len(clusters) == 1 and (len(clusters[0].rows), len(clusters[0].columns)) == (PATCH_DETECTORS, PATCH_FAULTS):
            return errors
    raise RuntimeError("no independent error set grows into the full patch")


def case_revised_full_patch():
    case = RevisedCase("full_patch", 2103)
    code = Code(case.rng)
    skew_pool = {f for f in range(model.FAULTS) if f & 1 == 0 and bin(f).count("1") % 2 == 0}
    balanced = [add_patch(code, 0), add_patch(code, 32)]
    skewed = [add_patch(code, 64, skew_pool), add_patch(code, 96, skew_pool)]
    chain = add_chain_patch(code, 128)
    case.load(code.config)

    def check(window, count):
        assert len(window.clusters) == count and window.corrections == case.injected[-1]
        assert all((len(c.rows), len(c.columns)) == (PATCH_DETECTORS, PATCH_FAULTS) for c in window.clusters)
        assert not window.count("cut_short") and not window.count("touching")

    check(case.review_window(independent_full_patch(case, balanced[0][1]), "R = 2, balanced banks"), 1)
    check(case.review_window(independent_full_patch(case, skewed[0][1]), "R = 2, every column in one bank"), 1)

    flipped, cluster = chain_flips(case, chain[0])
    model.solve_cluster(code.config, cluster, [case.rng.randrange(256) for _ in range(model.FAULTS)])
    assert model.syndrome_of(code.config, cluster.corrections) == flipped
    check(case.review_window(cluster.corrections, f"R = 2, chain of {len(cluster.claimed)} flipped detectors"), 1)

    errors = [f for _, faults in balanced + skewed for f in independent_full_patch(case, faults)]
    check(case.review_window(errors, "R = 2, four patches"), 4)
    return case.write()


def case_revised_cut_short():
    case = RevisedCase("cut_short", 2104)
    code = Code(case.rng)
    detector, edge = cubic_lattice(code, 6, 200)
    rows_error, spare = fan_structure(code, 500, "rows")
    columns_error, spare = fan_structure(code, spare, "columns")
    first_error, spare = fan_structure(code, spare, "layer_1")
    case.load(code.config)

    def lattice_fault(a, b):
        return edge[frozenset((detector(a), detector(b)))]

    window = case.review_window([lattice_fault((2, 2, 2), (3, 2, 2))], "R = 2, lattice, both limits in layer 2")
    assert window.clusters[0].cut_short and (len(window.clusters[0].rows), len(window.clusters[0].columns)) == (12, 11)
    assert window.corrections == case.injected[-1]

    window = case.review_window([rows_error], "R = 2, rows past ROWS in layer 2")
    assert window.clusters[0].cut_short and len(window.clusters[0].columns) == 9
    assert window.corrections == case.injected[-1]

    window = case.review_window([columns_error], "R = 2, columns past 45 in layer 2")
    assert window.clusters[0].cut_short and len(window.clusters[0].columns) == 9
    assert window.corrections == case.injected[-1]

    window = case.review_window([first_error], "R = 2, rows past ROWS in layer 1")
    cluster = window.clusters[0]
    assert cluster.cut_short and not cluster.columns and cluster.inconsistent

    case.send(model.reach_packet(1))
    window = case.review_window([first_error], "R = 1, rows past ROWS in layer 1")
    assert window.clusters[0].cut_short and window.clusters[0].inconsistent
    return case.write()


def lattice_with_tail(code, first, tail_first):
    detector, edge = cubic_lattice(code, 6, first)
    anchor = detector((0, 0, 0))
    tail = list(range(tail_first, tail_first + 5))
    links, boundary = add_path(code, [anchor] + tail, (False, True))
    return detector, edge, links


def case_revised_touching():
    case = RevisedCase("touching", 2105)
    code = Code(case.rng)
    detector, edge, links = lattice_with_tail(code, 200, 600)
    case.load(code.config)
    lattice_error = edge[frozenset((detector((0, 0, 0)), detector((1, 0, 0))))]

    window = case.review_window([lattice_error, links[3]], "R = 2, lattice error and a tail error three layers out")
    first, second = window.clusters
    assert first.closed_by == "cut" and second.touched == {0: 3}
    assert window.corrections == case.injected[-1]

    window = case.review_window([lattice_error, links[4]], "R = 2, lattice error and a tail error four layers out")
    assert window.count("touching") == 0 and window.corrections == case.injected[-1]

    case.send(model.reach_packet(1))
    window = case.review_window([lattice_error, links[2]], "R = 1, lattice error and a tail error two layers out")
    assert len(window.clusters) == 1 and any(kind == "probe" for kind, _ in window.clusters[0].generations)
    assert window.corrections == case.injected[-1]
    return case.write()


def case_revised_limits():
    case = RevisedCase("limits", 2106)
    code = Code(case.rng)
    row_path = list(range(0, 32))
    long_path = list(range(40, 73))
    row_links, _ = add_path(code, row_path)
    long_links, long_ends = add_path(code, long_path)
    pairs = {}
    spare = 100
    for kind, fill in (("columns", 37), ("columns", 38), ("rows", 28), ("rows", 29)):
        pairs[kind, fill], spare = add_probe_pair(code, spare, fill, kind)
    case.load(code.config)

    window = case.review_window(row_links[0::2], "R = 2, 32 flipped detectors in a line, one whole cluster")
    assert len(window.clusters) == 1 and len(window.clusters[0].claimed) == model.ROWS
    assert window.corrections == case.injected[-1]

    errors = long_links[0::2] + long_ends[1:]
    # The ROWS rule stops the first cluster at 31 claims. Both clusters are consistent, but
    # together they correct the line's complement, which differs from the errors by the whole
    # line from end to end.
    window = case.review_window(errors, "R = 2, 33 flipped detectors in a line, corrected into the complement")
    first, second = window.clusters
    assert len(first.claimed) == 31 and first.closed_by == "rows" and first.cut_short
    assert sorted(second.claimed) == long_path[-2:] and not second.grown & set(first.claimed)
    assert not window.count("inconsistent")
    assert set(window.corrections) ^ set(errors) == set(long_links + long_ends)

    # At the limit the first cluster fits whole, and its probe is refused because the merged
    # cluster would not. Past the limit it is cut short and gets no probe. The second cluster
    # reaches the first in its own probe, and both errors are corrected in every case.
    for (kind, fill), errors in pairs.items():
        size = fill + 8 if kind == "columns" else fill + 4
        alone = 45 if kind == "columns" else model.ROWS
        outcome = "probe refused, two whole clusters" if size == alone else "first cut short, no probe"
        window = case.review_window(errors, f"R = 2, probe pair, first cluster at {kind} {size}, {outcome}")
        first, second = window.clusters
        assert first.closed_by == ("unfit" if size == alone else "cut") and first.cut_short == (size > alone)
        assert first.probes == (size == alone) and len(first.generations) == 2
        assert second.touched == {0: case.stream.config.reach + 1} and not second.cut_short
        assert window.corrections == case.injected[-1] and not window.count("inconsistent")
    return case.write()


def case_revised_back_to_back():
    case = RevisedCase("back_to_back", 2107)
    code = Code(case.rng)
    ranges = [(0, 221), (230, 262), (300, 317)]
    lattice_with_tail(code, 0, 216)
    probe_merge_code(code, 230)
    line_code(code, 300, 6)
    spare = 400
    for shape in ("rows", "columns", "layer_1"):
        ranges.append((spare, fan_structure(code, spare, shape)[1]))
        spare = ranges[-1][1]
    for kind, fill in (("columns", 37), ("rows", 28)):
        ranges.append((spare, add_probe_pair(code, spare, fill, kind)[1]))
        spare = ranges[-1][1]
    case.load(code.config)
    regions = [[f for f in range(model.FAULTS) if any(low <= d < high for d in code.config.fault_detectors[f])]
               for low, high in ranges]

    # Regions share no detector, so each window must give the sum of its regions grown alone
    config = case.stream.config
    for number in range(12):
        if number in (4, 8):
            case.send(model.reach_packet(3 - config.reach))
        errors = []
        # One error at most in the lattice, so that its neighbourhood leaves reliabilities to spare
        for region in case.rng.sample(regions, case.rng.randint(1, 3)):
            errors += case.rng.sample(region, 1 if region is regions[0] else case.rng.randint(1, 3))
        errors = sorted(set(errors))
        window = case.window(model.syndrome_of(config, errors), errors)
        reliabilities = case.stream.halves[window.number & 1]
        case.notes.append(f"window {window.number} (R = {config.reach}, errors {errors}): clusters "
                          f"{cluster_text(window.clusters)}, corrections "
                          f"{'as injected' if window.corrections == errors else window.corrections}")
        toggles = set()
        for region in regions:
            flipped = model.syndrome_of(config, [f for f in errors if f in region])
            for cluster in case.clusters(flipped):
                model.solve_cluster(config, cluster, reliabilities)
                toggles ^= set(cluster.corrections)
        assert window.corrections == sorted(toggles)
    return case.write()


def case_revised_bulk_lattice():
    case = RevisedCase("bulk_lattice", 2109)
    code = Code(case.rng)
    side = 8
    depth = 16

    # Every detector of the window: an 8 x 8 torus in x and y, 16 layers in z, and a
    # one-detector fault on each detector of the two end faces
    def detector(x, y, z):
        return x % side + side * (y % side) + side * side * z

    edge = {}
    for z in range(depth):
        for y in range(side):
            for x in range(side):
                steps = [(1, 0, 0), (0, 1, 0)] + ([(0, 0, 1)] if z + 1 < depth else [])
                for step in steps:
                    ends = (detector(x, y, z), detector(x + step[0], y + step[1], z + step[2]))
                    fault = code.take_faults(1)[0]
                    code.add(fault, sorted(ends))
                    edge[frozenset(ends)] = fault
                if z in (0, depth - 1):
                    code.add(code.take_faults(1)[0], [detector(x, y, z)])
    assert all(code.degree(d) == 6 for d in range(model.DETECTORS))
    case.load(code.config)

    def fault(a, b):
        return edge[frozenset((detector(*a), detector(*b)))]

    window = case.review_window([fault((3, 3, 7), (4, 3, 7))], "R = 2, one error on a bulk edge")
    assert window.count("cut_short") == 1 and window.corrections == case.injected[-1]

    case.send(model.reach_packet(1))
    errors = [fault((2, 5, 9), (3, 5, 9)), fault((3, 5, 9), (4, 5, 9))]
    window = case.review_window(errors, "R = 1, two errors in line A-U-B")
    assert len(window.clusters) == 1 and window.corrections == case.injected[-1]
    return case.write()


def case_revised_four_errors():
    case = RevisedCase("four_errors", 2115)
    code = Code(case.rng)
    detector, edge = cubic_lattice(code, 6, 200)
    case.load(code.config)

    def fault(a, b):
        return edge[frozenset((detector(a), detector(b)))]

    def square(z):
        return [fault((2, 2, z), (3, 2, z)), fault((2, 3, z), (3, 3, z))]

    # Two squares of flipped detectors, each from two errors, with every detector of the upper
    # square two fault layers above its partner. Layer 1 of all eight names 36 detectors.
    # Reliabilities are ranked one layer out only, because two layers hold 340 faults and
    # there are 256 values.
    errors = square(1) + square(3)
    window = case.review_window(errors, "R = 2, two squares two layers apart, one cluster cut short in layer 1", 1)
    cluster, = window.clusters
    assert sorted(cluster.claimed) == sorted(window.flipped) and cluster.closed_by == "cut"
    assert cluster.cut_short and (len(cluster.rows), len(cluster.columns)) == (8, 0) and cluster.inconsistent
    assert not window.corrections

    case.send(model.reach_packet(1))
    window = case.review_window(errors, "R = 1, the same errors, two whole clusters", 1)
    assert [(len(c.rows), len(c.columns)) for c in window.clusters] == [(20, 20), (20, 20)]
    assert not window.count("cut_short") and window.corrections == case.injected[-1]
    return case.write()


def case_revised_chain_ends():
    case = RevisedCase("chain_ends", 2110)
    code = Code(case.rng)
    chains = {}
    for first in (0, 512, 1016):
        detectors = list(range(first, first + 8))
        links = code.take_faults(len(detectors) - 1)
        for k, fault in enumerate(links):
            code.add(fault, [detectors[k], detectors[k + 1]])
        chains[first] = links
    case.load(code.config)

    # Errors on the three faults from b+2 to b+5 flip b+2 and b+5, three layers apart, which the
    # probe joins into one cluster of the whole chain
    for first, links in chains.items():
        window = case.review_window(links[2:5], f"R = 2, chain from {first}, errors from {first + 2} to {first + 5}")
        cluster, = window.clusters
        assert (len(cluster.rows), len(cluster.columns)) == (8, 7) and cluster.probes
        assert window.corrections == case.injected[-1]
    window = case.review_window([f for links in chains.values() for f in links[2:5]], "R = 2, all three chains")
    assert len(window.clusters) == 3 and window.corrections == case.injected[-1]
    return case.write()


def case_revised_square_probe():
    case = RevisedCase("square_probe", 2113)
    code = Code(case.rng)
    detector, edge = cubic_lattice(code, 32, 0, steps=((1, 0), (0, 1)))
    case.load(code.config)

    def fault(a, b):
        return edge[frozenset((detector(a), detector(b)))]

    # One bulk error of a square lattice at R = 2 fits whole at 18 x 23, and its probe finds 24
    # faults of layer 3, more than the column list has left
    window = case.review_window([fault((10, 10), (11, 10))], "R = 2, one bulk error")
    cluster, = window.clusters
    assert (len(cluster.rows), len(cluster.columns)) == (18, 23) and not window.count("cut_short")
    window = case.review_window([fault((10, 10), (11, 10)), fault((13, 11), (14, 11))],
                                "R = 2, two bulk errors three layers apart")
    assert window.corrections == case.injected[-1]
    return case.write()


def case_revised_known_word():
    case = RevisedCase("known_word", 2114)
    code = Code(case.rng)

    # Tables that disagree: the rows of faults 1 and 3 name detectors s and d, but the row of d
    # names faults 1 and 2, so d's bitmap is as full as its fault count before fault 2 is found
    s, d, e = 100, 200, 300
    first, third, second = code.take_faults(3)
    code.add_mismatch(first, [s, d], [s, d])
    code.add_mismatch(third, [s, d], [s])
    code.add_mismatch(second, [d, e], [d, e])

    # Tables that agree: with a and c flipped and faults {a,x}, {x,c}, {x,c,w} and {w,v}, the word
    # of c arrives known, and a row whose distance drops must still be read again to find {w,v}
    a, x, c, w, v = 400, 401, 402, 403, 404
    for detectors in ([a, x], [x, c], [x, c, w], [w, v]):
        code.add(code.take_faults(1)[0], detectors)
    case.load(code.config)
    for flipped in ({s}, {s, e}):
        window = case.window(flipped)
        cluster, = window.clusters
        assert (len(cluster.rows), len(cluster.columns)) == (3, 3)
    window = case.window({a, c})
    cluster, = window.clusters
    assert (len(cluster.rows), len(cluster.columns)) == (5, 4)
    return case.write()


def case_revised_label_wrap():
    case = RevisedCase("label_wrap", 2111)
    code = Code(case.rng)
    for detector in range(model.DETECTORS):
        code.add(code.take_faults(1)[0], [detector])

    # Rows of detectors 900 and 1000 name a fault whose own row names only detector 444 or 488,
    # which an earlier cluster exactly 256 or 512 clusters before holds. Their 8-bit labels are
    # equal, and the later cluster must count as touching and leave the detector out of its claims.
    links = {}
    for later, earlier in ((900, 444), (1000, 488)):
        links[later] = code.take_faults(1)[0]
        code.add_mismatch(links[later], [earlier], [later])
    case.load(code.config)

    for flipped, touching in ((list(range(700)) + [900], 1), (list(range(model.DETECTORS)), 2)):
        errors = sorted(code.config.detector_faults[d][0] for d in flipped)
        window = case.window(set(flipped), errors)
        assert len(window.clusters) == len(flipped) and window.count("touching") == touching
        assert window.corrections == errors
        case.notes.append(f"window {window.number}: {len(flipped)} clusters, {touching} touching, "
                          f"corrections as injected")
    assert case.stream.windows[0].clusters[700].touched == {444: 1}
    return case.write()


def case_revised_random():
    # Small random systems, half of them with tables that disagree, each loaded whole and
    # given three windows at a random reach. Their clusters overflow the lists, stop at ROWS,
    # probe and touch.
    case = RevisedCase("random_systems", 2112)
    rng = case.rng
    for _ in range(40):
        config, detectors = model.random_system(rng)
        if rng.random() < 1 / 2:
            model.mismatch_tables(config, detectors, rng)
        case.send(model.configuration_packets(config))
        for _ in range(3):
            reach = rng.choice((1, 2))
            if reach != case.stream.config.reach:
                case.send(model.reach_packet(reach))
            if rng.random() < 0.5:
                faults = [f for f in range(model.FAULTS) if config.fault_detectors[f]]
                flipped = model.syndrome_of(config, rng.sample(faults, min(len(faults), rng.randint(0, 6))))
            else:
                flipped = set(rng.sample(detectors, rng.randint(0, len(detectors))))
            window = case.window(flipped)
            case.notes.append(f"window {window.number} (R = {reach}): clusters {cluster_text(window.clusters)}")
    return case.write()


def case_revised_workload():
    case = RevisedCase("workload", 2108)
    code = Code(case.rng)
    patches = [add_patch(code, 32 * p) for p in range(model.DETECTORS // PATCH_DETECTORS)]
    case.load(code.config)
    for _ in range(6):
        errors = []
        flipped = set()
        for _, faults in case.rng.sample(patches, 24):
            patch_errors, patch_flipped = full_patch_errors(case, faults)
            errors += patch_errors
            flipped |= patch_flipped
        window = case.window(flipped, errors)
        assert window.count("valid") == 24 and not window.count("inconsistent") and not window.count("cut_short")
        assert all((len(c.rows), len(c.columns)) == (PATCH_DETECTORS, PATCH_FAULTS) for c in window.clusters)
    line, beats = case.write()
    windows = case.stream.windows
    packets = model.PACKET_BEATS[model.RELIABILITY_PACKET] + model.PACKET_BEATS[model.SYNDROME_PACKET]
    return line + f"; 24 full clusters and {packets} input beats in each window, sizes {sizes_line(windows)}", beats


# PARTITION CASES

class PartCase:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ties = model.tie_order_of(name)
        self.words = []
        self.clusters = 0

    def add(self, rows, syndromes, faults, reliabilities):
        assert len(rows) <= model.ROWS and len(faults) <= model.COLUMNS
        assert len(set(faults)) == len(faults)
        assert self.ties == "fault_index" or len(set(reliabilities)) == len(reliabilities)
        self.words += model.dispatch_beats(rows, syndromes, faults, reliabilities, self.clusters & 0xFF)
        self.clusters += 1

    def write(self):
        comment = f"generated by model/gen_cases.py (part/{self.name}, seed {self.seed})"
        if self.ties != "arrival":
            comment += f", ties by {self.ties.replace('_', ' ')}"
        model.write_hex(CASES / "part" / f"{self.name}.disp.hex", comment, self.words, 33)
        clusters = model.parse_dispatch(self.words)
        records = model.partition_records(clusters, self.ties)
        model.write_hex(CASES / "part" / f"{self.name}.expect.hex", comment, records, 16)
        inconsistent = sum(r >> 60 == model.CLUSTER_END_RECORD and r & 1 for r in records)
        corrections = sum(r >> 60 == model.CORRECTION_RECORD for r in records)
        full = sum(len(c.rows) == model.ROWS and len(c.faults) == model.COLUMNS for c in clusters)
        line = (f"part/{self.name}: {len(self.words)} beats, {len(clusters)} clusters "
                f"({inconsistent} inconsistent, {full} full 32x45), {corrections} corrections")
        if self.ties != "arrival":
            differing = sum(model.partition_records([c], "arrival") != model.partition_records([c], self.ties)
                            for c in clusters)
            line += f", {differing} clusters whose result differs in arrival order"
        return line, len(self.words)


def random_matrix(rng, row_count, column_count, density):
    return [sum(1 << j for j in range(column_count) if rng.random() < density) for _ in range(row_count)]


def consistent_syndromes(rng, rows, column_count):
    errors = [j for j in range(column_count) if rng.random() < 0.3]
    return [bin(row & sum(1 << j for j in errors)).count("1") & 1 for row in rows]


def random_cluster(rng, row_count, column_count, density, consistent):
    rows = random_matrix(rng, row_count, column_count, density)
    if consistent:
        syndromes = consistent_syndromes(rng, rows, column_count)
    else:
        syndromes = [rng.randint(0, 1) for _ in rows]
    faults = rng.sample(range(model.FAULTS), column_count)
    reliabilities = rng.sample(range(256), column_count)
    return rows, syndromes, faults, reliabilities


def is_inconsistent(rows, syndromes, reliabilities):
    return model.solve(rows, syndromes, reliabilities).inconsistent


def case_part_random():
    case = PartCase("random", 1001)
    for _ in range(150):
        row_count = case.rng.randint(1, model.ROWS)
        column_count = case.rng.randint(1, model.COLUMNS)
        density = case.rng.choice((0.08, 0.15, 0.3, 0.5))
        case.add(*random_cluster(case.rng, row_count, column_count, density, case.rng.random() < 0.6))
    return case.write()


def forwarding_cluster(rng, size, row_count, inconsistent):
    # Built backwards from the reduced matrix. Step k XORs pivot row k into the rows of touched[k],
    # and touched[k + 1] holds pivot row k, so every step flips bits of the next column.
    while True:
        pivots = rng.sample(range(row_count), size)
        if pivots[0] < row_count - 1:
            break
    rows = [0] * row_count
    for column, row in enumerate(pivots):
        rows[row] |= 1 << column
    syndromes = [rng.randint(0, 1) if i in pivots else 0 for i in range(row_count)]
    if inconsistent:
        syndromes[rng.choice([i for i in range(row_count) if i not in pivots])] = 1

    for k in reversed(range(size)):
        used = pivots[:k]
        free = [i for i in range(row_count) if i not in used and i > pivots[k]]
        touched = {i for i in used[:-1] + free if rng.random() < 0.25}
        if k:
            touched.add(pivots[k - 1])
        elif not touched:
            touched.add(rng.choice(free))
        for i in touched:
            rows[i] ^= rows[pivots[k]]
            syndromes[i] ^= syndromes[pivots[k]]

    solution = model.solve(rows, syndromes, list(range(size)))
    assert [row for _, row in solution.pivots] == pivots and all(solution.forwarded[:-1])
    return rows, syndromes


def case_part_forwarding():
    case = PartCase("forwarding", 1002)
    a, b = case.rng.sample(range(model.FAULTS), 2)
    case.add([0b11, 0b01], [0, 1], [a, b], [10, 20])
    case.add([0b11, 0b10], [0, 1], [b, a], [20, 10])
    case.add([0b11, 0b01], [0, 1], [a, b], [20, 10])

    for k in range(45):
        size = case.rng.randint(2, model.ROWS)
        row_count = case.rng.randint(size, model.ROWS)
        inconsistent = row_count > size and k % 4 == 3
        rows, syndromes = forwarding_cluster(case.rng, size, row_count, inconsistent)

        arrival = list(range(size))
        case.rng.shuffle(arrival)
        position = {column: j for j, column in enumerate(arrival)}
        shuffled = [sum((row >> column & 1) << position[column] for column in range(size)) for row in rows]
        values = sorted(case.rng.sample(range(256), size))
        reliabilities = [values[column] for column in arrival]
        faults = case.rng.sample(range(model.FAULTS), size)
        check = model.solve(shuffled, syndromes, reliabilities)
        assert all(check.forwarded[:-1]) and check.inconsistent == inconsistent
        case.add(shuffled, syndromes, faults, reliabilities)
    return case.write()


def case_part_back_to_back():
    case = PartCase("back_to_back", 1003)
    for k in range(24):
        consistent = k % 4 != 3
        rows, syndromes, faults, reliabilities = random_cluster(
            case.rng, model.ROWS, model.COLUMNS, case.rng.choice((0.2, 0.35, 0.5)), consistent)
        if not consistent:
            for i in case.rng.sample(range(model.ROWS), 6):
                rows[i] = rows[case.rng.randrange(model.ROWS)]
            while not is_inconsistent(rows, syndromes, reliabilities):
                syndromes[case.rng.randrange(model.ROWS)] ^= 1
        case.add(rows, syndromes, faults, reliabilities)
    return case.write()


def slot_cluster(rng, pattern, row_count, column_count):
    # Pattern 0 and pattern 1 never share a set bit in rows, syndromes or fault indices.
    rows = [sum(1 << j for j in range(column_count) if (i + j) % 2 == pattern and rng.random() < 0.6)
            for i in range(row_count)]
    syndromes = [int((i + 1) % 2 == pattern and rng.random() < 0.6) for i in range(row_count)]
    values = rng.sample(range(1, 64), column_count)
    faults = values if pattern == 0 else [v << 6 for v in values]
    levels = rng.sample(range(1, 64), column_count)
    reliabilities = levels if pattern == 0 else [v << 2 for v in levels]
    return rows, syndromes, faults, reliabilities


def case_part_slot_reuse():
    case = PartCase("slot_reuse", 1004)
    for k in range(48):
        pattern = k % 2 if k < 24 else (k // 2) % 2
        if case.rng.random() < 0.5:
            size = (case.rng.randint(24, model.ROWS), case.rng.randint(36, model.COLUMNS))
        else:
            size = (case.rng.randint(1, 8), case.rng.randint(1, 12))
        case.add(*slot_cluster(case.rng, pattern, *size))
    return case.write()


def case_part_inconsistent():
    case = PartCase("inconsistent", 1005)
    a = case.rng.randrange(model.FAULTS)
    case.add([0], [1], [], [])
    case.add([0, 0b1], [1, 0], [a], [7])
    case.add([0b1, 0b1], [1, 0], [a], [7])
    case.add([], [], [a, a ^ 1], [9, 3])
    made = 0
    while made < 60:
        want_inconsistent = made % 2 == 0
        row_count = case.rng.randint(2, model.ROWS)
        column_count = case.rng.randint(1, model.COLUMNS)
        density = case.rng.choice((0.1, 0.25, 0.4))
        rows, syndromes, faults, reliabilities = random_cluster(
            case.rng, row_count, column_count, density, not want_inconsistent)
        if is_inconsistent(rows, syndromes, reliabilities) != want_inconsistent:
            continue
        case.add(rows, syndromes, faults, reliabilities)
        made += 1
    return case.write()


def tie_cluster(rng, row_count, faults, reliabilities, consistent=True):
    # Columns of one reliability often repeat a column vector of the same group, so the
    # order inside the group decides which of them takes the pivot and the value.
    vectors = []
    groups = {}
    for level in reliabilities:
        group = groups.setdefault(level, [])
        if group and rng.random() < 0.6:
            vector = vectors[rng.choice(group)]
        else:
            vector = sum(1 << i for i in range(row_count) if rng.random() < 0.3) or 1 << rng.randrange(row_count)
        group.append(len(vectors))
        vectors.append(vector)
    rows = [sum((vector >> i & 1) << j for j, vector in enumerate(vectors)) for i in range(row_count)]
    if consistent:
        errors = [j for j in range(len(faults)) if rng.random() < 0.3]
        syndromes = [bin(row & sum(1 << j for j in errors)).count("1") & 1 for row in rows]
    else:
        syndromes = [rng.randint(0, 1) for _ in rows]
    return rows, syndromes, faults, reliabilities


def descending_ties(faults, reliabilities):
    # Arrival order that puts the higher fault index first within every tie.
    order = sorted(range(len(faults)), key=lambda j: (reliabilities[j], -faults[j]))
    return [faults[j] for j in order], [reliabilities[j] for j in order]


def case_part_ties():
    case = PartCase("ties", 1006)
    rng = case.rng

    # Pairs that differ in one fault index bit, tied at both ends of the order and in the
    # middle, the higher index first, as column A against B and as new against held
    for bit in range(12):
        for level in (0, 255, rng.randrange(1, 255)):
            low = rng.randrange(model.FAULTS) & ~(1 << bit)
            high = low | 1 << bit
            case.add([0b11], [1], [high, low], [level, level])
            others = rng.sample([f for f in range(model.FAULTS) if f not in (low, high)], 2)
            case.add([0b1101, 0b0110], [1, 0], [high, others[0], others[1], low], [level, 128, 64, level])

    # Whole clusters at one reliability, so the order is the fault index alone
    extremes = [0, model.FAULTS - 1, 1, model.FAULTS - 2, 2048, 2047]
    for level in (0, 255, 100):
        faults = sorted(extremes + rng.sample(range(3, model.FAULTS - 2), model.COLUMNS - len(extremes)),
                        reverse=True)
        case.add(*tie_cluster(rng, model.ROWS, faults, [level] * model.COLUMNS))
        shuffled = rng.sample(faults, len(faults))
        case.add(*tie_cluster(rng, model.ROWS, shuffled, [level] * model.COLUMNS))

    # Random clusters on a few reliability levels, ends included
    for k in range(90):
        row_count = rng.randint(2, model.ROWS) if k % 3 else model.ROWS
        column_count = rng.randint(2, model.COLUMNS) if k % 3 else model.COLUMNS
        levels = rng.sample([0, 255] + rng.sample(range(1, 255), 3), rng.randint(1, 4))
        reliabilities = [rng.choice(levels) for _ in range(column_count)]
        pool = rng.choice((range(model.FAULTS), range(64), range(model.FAULTS - 64, model.FAULTS)))
        faults = rng.sample(pool, column_count)
        if k % 2 == 0:
            faults, reliabilities = descending_ties(faults, reliabilities)
        case.add(*tie_cluster(rng, row_count, faults, reliabilities, k % 5 != 4))
    return case.write()


# MAIN

def main():
    for folder in ("top", "part"):
        (CASES / folder).mkdir(parents=True, exist_ok=True)
    top_total = 0
    builders = (case_workload, case_skewed, case_chain_reach, case_window_order, case_label_reuse,
                case_config_limits, case_random, case_short, case_touching, case_hold_fill,
                case_review_oversized, case_review_touching, case_ties, case_review_lattice,
                case_review_chain, case_touching_gaps, case_config_reset, case_reset_edge, case_shift_tables,
                case_lattice_workload, case_earlier_claim, case_probe_sides)
    for builder in builders:
        line, beats = builder()
        top_total += beats
        print(line)
    print(f"top input beats in all: {top_total}")
    for builder in (case_part_random, case_part_forwarding, case_part_back_to_back,
                    case_part_slot_reuse, case_part_inconsistent, case_part_ties):
        print(builder()[0])

    (CASES / "top_revised").mkdir(parents=True, exist_ok=True)
    revised_total = 0
    for builder in (partial(case_review_oversized, "revised"), partial(case_review_touching, "revised"),
                    partial(case_review_lattice, "revised"), partial(case_review_chain, "revised"),
                    case_revised_probe_merge, case_revised_line_rows, case_revised_full_patch,
                    case_revised_cut_short, case_revised_touching, case_revised_limits,
                    case_revised_back_to_back, case_revised_workload, case_revised_bulk_lattice,
                    case_revised_four_errors, case_revised_chain_ends, case_revised_label_wrap,
                    case_revised_square_probe, case_revised_known_word, case_revised_random):
        line, beats = builder()
        revised_total += beats
        print(line)
    print(f"top_revised input beats in all: {revised_total}")


if __name__ == "__main__":
    main()
