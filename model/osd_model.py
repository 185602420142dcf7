import argparse
import random
import sys
from collections import deque
from pathlib import Path

DETECTORS = 1024
FAULTS = 4096
ROWS = 32
COLUMNS = 45
DETECTOR_DEGREE = 10
FAULT_DEGREE = 3
FAULT_SLOTS = 4

REACH_PACKET = 1
DETECTOR_PACKET = 2
FAULT_PACKET = 3
RELIABILITY_PACKET = 4
SYNDROME_PACKET = 5
PACKET_BEATS = {
    REACH_PACKET: 1,
    DETECTOR_PACKET: 2,
    FAULT_PACKET: 1,
    RELIABILITY_PACKET: 257,
    SYNDROME_PACKET: 9,
}

DET_LIMIT = 1
FAULT_LIMIT = 2
REACH_BAD = 4
BAD_PACKET = 8

CORRECTION_RECORD = 1
END_RECORD = 2
CLUSTER_END_RECORD = 3

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# TIE ORDERS
# Columns of equal reliability keep their arrival order in the frozen design,
# whose result among them is free. The tie-break ECO sorts them by fault
# index, lower first, which is the software reference's order.
TIE_ORDERS = ("arrival", "fault_index")
TIE_CASES = ("ties",)


# CONFIGURATION

class Configuration:
    def __init__(self):
        self.detector_faults = [[] for _ in range(DETECTORS)]
        self.fault_detectors = [[] for _ in range(FAULTS)]
        self.reach = 2

    def add_fault(self, fault, detectors):
        self.fault_detectors[fault] = list(detectors)
        for detector in detectors:
            self.detector_faults[detector].append(fault)

    def within_limits(self):
        return (all(len(faults) <= DETECTOR_DEGREE for faults in self.detector_faults)
                and all(len(detectors) <= FAULT_DEGREE for detectors in self.fault_detectors))

    def same_tables(self, other):
        return (self.detector_faults == other.detector_faults
                and self.fault_detectors == other.fault_detectors)

    def one_incidence(self):
        named_by_rows = {(d, f) for d, faults in enumerate(self.detector_faults) for f in faults}
        named_by_faults = {(d, f) for f, detectors in enumerate(self.fault_detectors) for d in detectors}
        return named_by_rows == named_by_faults


def syndrome_of(config, errors):
    flipped = set()
    for fault in errors:
        flipped ^= set(config.fault_detectors[fault])
    return flipped


# CLUSTER GROWTH

class Cluster:
    def __init__(self, number, seed):
        self.number = number
        self.seed = seed
        self.rows = []
        self.columns = []
        self.claimed = []
        self.grown = set()
        self.touching = False
        self.oversized = False
        self.inconsistent = False
        self.tied = False
        self.corrections = []
        self.cut_short = False
        self.layers = {}
        self.generations = []
        self.probes = 0
        self.closed_by = None
        self.touched = {}

    def signature(self):
        return (self.seed, frozenset(self.rows), frozenset(self.columns),
                frozenset(self.claimed), self.touching, self.oversized,
                self.cut_short, tuple(sorted(self.layers.items())),
                tuple((kind, tuple(generation)) for kind, generation in self.generations),
                self.probes, self.closed_by, tuple(sorted(self.touched.items())))


def grow_cluster(config, reach, flipped, owner, number, seed,
                 order="fifo", rng=None, rows_limit=ROWS, columns_limit=COLUMNS):
    cluster = Cluster(number, seed)
    row_set = set()
    column_set = set()
    distance = {}
    scanned = {}
    pending = deque()

    def admit(detector, steps):
        if detector not in row_set:
            row_set.add(detector)
            cluster.rows.append(detector)
        if owner.get(detector, number) != number:
            cluster.touching = True
            return
        if detector in flipped and detector not in owner:
            owner[detector] = number
            cluster.claimed.append(detector)
        if owner.get(detector) == number:
            steps = 0
        # A later claim can shorten a distance, so such a detector is queued and scanned again.
        if steps < distance.get(detector, reach + 1):
            distance[detector] = steps
            pending.append(detector)

    def take():
        if order == "fifo":
            return pending.popleft()
        if order == "lifo":
            return pending.pop()
        position = rng.randrange(len(pending))
        pending.rotate(-position)
        return pending.popleft()

    admit(seed, 0)
    while pending:
        detector = take()
        steps = distance[detector]
        if steps >= reach or scanned.get(detector, reach) <= steps:
            continue
        scanned[detector] = steps
        cluster.grown.add(detector)
        for fault in config.detector_faults[detector]:
            if fault not in column_set:
                column_set.add(fault)
                cluster.columns.append(fault)
            for other in config.fault_detectors[fault]:
                admit(other, steps + 1)

    cluster.oversized = len(cluster.rows) > rows_limit or len(cluster.columns) > columns_limit
    return cluster


def grow_window(config, reach, flipped, order="fifo", rng=None,
                rows_limit=ROWS, columns_limit=COLUMNS, rule="frozen"):
    grow = {"frozen": grow_cluster, "revised": grow_cluster_revised}[rule]
    owner = {}
    clusters = []
    for seed in sorted(flipped):
        if seed in owner:
            continue
        clusters.append(grow(config, reach, flipped, owner, len(clusters), seed,
                             order, rng, rows_limit, columns_limit))
    return clusters


def search_depth(config, cluster):
    layer = {cluster.seed: 0}
    frontier = [cluster.seed]
    columns = set()
    depth = 0
    while frontier:
        following = []
        for detector in frontier:
            if detector not in cluster.grown:
                continue
            for fault in config.detector_faults[detector]:
                if fault in columns:
                    continue
                columns.add(fault)
                for other in config.fault_detectors[fault]:
                    if other not in layer:
                        layer[other] = layer[detector] + 1
                        depth = max(depth, layer[other])
                        following.append(other)
        frontier = following
    return depth


# REVISED GROWTH
# The frozen RTL grows by the rule above. The revised rule claims whole generations and
# admits whole fault layers, and every cluster it closes is solved.

RULES = ("frozen", "revised")


def take_pending(pending, order, rng):
    if order == "fifo":
        return pending.popleft()
    if order == "lifo":
        return pending.pop()
    pending.rotate(-rng.randrange(len(pending)))
    return pending.popleft()


def layer_admission(config, reach, claimed, distance, rows_limit=ROWS, columns_limit=COLUMNS):
    layer = {}
    for detector, steps in distance.items():
        if steps < reach:
            for fault in config.detector_faults[detector]:
                layer[fault] = min(layer.get(fault, reach), steps + 1)

    rows = set(claimed)
    admitted = {}
    for k in range(1, reach + 1):
        faults = [fault for fault in layer if layer[fault] == k]
        grown = rows.union(*(config.fault_detectors[fault] for fault in faults))
        if len(grown) > rows_limit or len(admitted) + len(faults) > columns_limit:
            return rows, admitted, True
        rows = grown
        admitted.update(dict.fromkeys(faults, k))
    return rows, admitted, False


def grow_cluster_revised(config, reach, flipped, owner, number, seed,
                         order="fifo", rng=None, rows_limit=ROWS, columns_limit=COLUMNS):
    cluster = Cluster(number, seed)
    distance = {}
    scanned = {}
    pending = deque()

    def claim(generation, kind):
        cluster.generations.append((kind, generation))
        for detector in generation:
            owner[detector] = number
            cluster.claimed.append(detector)
            distance[detector] = 0
            pending.append(detector)

    def foreign(detector):
        return owner.get(detector, number) != number

    def explore(limit):
        # A later generation can shorten a distance, so such a detector is queued and scanned again.
        while pending:
            detector = take_pending(pending, order, rng)
            steps = distance[detector]
            if steps >= limit or scanned.get(detector, limit) <= steps:
                continue
            scanned[detector] = steps
            for fault in config.detector_faults[detector]:
                for other in config.fault_detectors[fault]:
                    if steps + 1 < distance.get(other, limit + 1):
                        distance[other] = steps + 1
                        if not foreign(other):
                            pending.append(other)

    def unclaimed(reached):
        return sorted(d for d, steps in distance.items() if reached(steps) and d in flipped and d not in owner)

    def admission():
        # Detectors of earlier clusters are reached but never grown from
        grown_from = {d: steps for d, steps in distance.items() if not foreign(d)}
        return layer_admission(config, reach, cluster.claimed, grown_from, rows_limit, columns_limit)

    def claim_probe(generation):
        # The probe is taken back when the cluster would no longer fit whole with it
        saved = dict(distance), dict(scanned)
        claim(generation, "probe")
        explore(reach)
        if not admission()[2]:
            return True
        for detector in generation:
            del owner[detector]
        del cluster.claimed[-len(generation):]
        cluster.generations.pop()
        distance.clear()
        distance.update(saved[0])
        scanned.clear()
        scanned.update(saved[1])
        return False

    claim([seed], "seed")
    while True:
        explore(reach)
        generation = unclaimed(lambda steps: steps <= reach)
        if generation:
            if len(cluster.claimed) + len(generation) > rows_limit:
                cluster.closed_by = "rows"
                break
            claim(generation, "claim")
            continue
        if admission()[2]:
            cluster.closed_by = "cut"
            break

        # Probe one layer further out
        cluster.probes += 1
        pending.extend(d for d, steps in distance.items() if steps == reach and not foreign(d))
        explore(reach + 1)
        generation = unclaimed(lambda steps: steps == reach + 1)
        if not generation:
            cluster.closed_by = "probe"
            break
        if not claim_probe(generation):
            cluster.closed_by = "unfit"
            break

    rows, cluster.layers, cluster.cut_short = admission()
    cluster.rows = sorted(rows, key=lambda d: (distance[d], d))
    cluster.columns = sorted(cluster.layers, key=lambda f: (cluster.layers[f], f))
    cluster.grown = set(scanned)
    for detector, steps in distance.items():
        earlier = owner.get(detector, number)
        if earlier != number:
            cluster.touched[earlier] = min(steps, cluster.touched.get(earlier, steps))
    cluster.touching = bool(cluster.touched)
    return cluster


# PARTITION SOLVE

class Solution:
    def __init__(self, inconsistent, values, pivots, forwarded):
        self.inconsistent = inconsistent
        self.values = values
        self.pivots = pivots
        self.forwarded = forwarded


def cluster_matrix(config, cluster):
    # Entries come from the fault-to-detector table, the one that also names the rows.
    index = {detector: i for i, detector in enumerate(cluster.rows)}
    rows = [0] * len(cluster.rows)
    for j, fault in enumerate(cluster.columns):
        for detector in config.fault_detectors[fault]:
            rows[index[detector]] |= 1 << j
    claimed = set(cluster.claimed)
    return rows, [int(detector in claimed) for detector in cluster.rows]


def column_order(reliabilities, faults=None, ties="arrival"):
    if ties == "arrival":
        return sorted(range(len(reliabilities)), key=lambda j: (reliabilities[j], j))
    if ties == "fault_index":
        return sorted(range(len(reliabilities)), key=lambda j: (reliabilities[j], faults[j], j))
    raise ValueError(f"unknown tie order {ties}")


def solve(rows, syndromes, reliabilities, faults=None, ties="arrival"):
    order = column_order(reliabilities, faults, ties)
    matrix = list(rows)
    syndrome = list(syndromes)
    used = [False] * len(rows)
    pivots = []
    forwarded = []
    for step, column in enumerate(order):
        mask = 1 << column
        following = 1 << order[step + 1] if step + 1 < len(order) else 0
        pivot = next((i for i in range(len(matrix)) if not used[i] and matrix[i] & mask), None)
        changed = False
        if pivot is not None:
            used[pivot] = True
            pivots.append((column, pivot))
            for i in range(len(matrix)):
                if i != pivot and matrix[i] & mask:
                    changed = changed or bool(matrix[pivot] & following)
                    matrix[i] ^= matrix[pivot]
                    syndrome[i] ^= syndrome[pivot]
        forwarded.append(changed)

    inconsistent = any(syndrome[i] and not used[i] for i in range(len(matrix)))
    values = [0] * len(reliabilities)
    for column, row in pivots:
        values[column] = syndrome[row]
    return Solution(inconsistent, values, pivots, forwarded)


def solve_cluster(config, cluster, reliabilities, ties="arrival"):
    rows, syndromes = cluster_matrix(config, cluster)
    weights = [reliabilities[fault] for fault in cluster.columns]
    if None in weights:
        raise ValueError(f"cluster {cluster.number} reads a reliability never written")
    cluster.tied = len(set(weights)) < len(weights)
    solution = solve(rows, syndromes, weights, cluster.columns, ties)
    cluster.inconsistent = solution.inconsistent
    cluster.corrections = [] if solution.inconsistent else sorted(
        fault for fault, value in zip(cluster.columns, solution.values) if value)
    return solution


# DISPATCH BEATS

class Dispatched:
    def __init__(self, label, rows, syndromes, faults, reliabilities):
        self.label = label
        self.rows = rows
        self.syndromes = syndromes
        self.faults = faults
        self.reliabilities = reliabilities


def dispatch_beats(rows, syndromes, faults, reliabilities, label):
    count = max(len(rows), (len(faults) + 1) // 2, 1)
    beats = []
    for b in range(count):
        word = label << 91
        if b < len(rows):
            word |= rows[b] | syndromes[b] << 45 | 1 << 46
        for side, j in enumerate((2 * b, 2 * b + 1)):
            if j < len(faults):
                entry = faults[j] | reliabilities[j] << 12 | 1 << 20
                word |= entry << (47 + 21 * side)
        if b == 0:
            word |= 1 << 89
        if b == count - 1:
            word |= 1 << 90
        beats.append(word)
    return beats


def cluster_beats(config, cluster, reliabilities, label):
    rows, syndromes = cluster_matrix(config, cluster)
    weights = [reliabilities[fault] for fault in cluster.columns]
    return dispatch_beats(rows, syndromes, cluster.columns, weights, label)


def parse_dispatch(beats):
    clusters = []
    current = None
    for word in beats:
        if word >> 99:
            raise ValueError("dispatch beat has bits above 98")
        first = word >> 89 & 1
        last = word >> 90 & 1
        label = word >> 91 & 0xFF
        if first != (current is None):
            raise ValueError("dispatch first bit out of place")
        if first:
            current = Dispatched(label, [], [], [], [])
            rows_done = columns_done = False
        if label != current.label:
            raise ValueError("dispatch label changes inside a cluster")
        if word >> 46 & 1:
            if rows_done:
                raise ValueError("dispatch rows not packed")
            current.rows.append(word & (1 << 45) - 1)
            current.syndromes.append(word >> 45 & 1)
        else:
            rows_done = True
        for side in range(2):
            entry = word >> (47 + 21 * side) & (1 << 21) - 1
            if entry >> 20:
                if columns_done:
                    raise ValueError("dispatch columns not packed")
                current.faults.append(entry & 0xFFF)
                current.reliabilities.append(entry >> 12 & 0xFF)
            else:
                columns_done = True
        if last:
            clusters.append(current)
            current = None
    if current is not None:
        raise ValueError("dispatch stream ends inside a cluster")
    return clusters


def partition_records(clusters, ties="arrival"):
    records = []
    for cluster in clusters:
        solution = solve(cluster.rows, cluster.syndromes, cluster.reliabilities, cluster.faults, ties)
        if not solution.inconsistent:
            chosen = sorted(fault for fault, value in zip(cluster.faults, solution.values) if value)
            for fault in chosen:
                records.append(CORRECTION_RECORD << 60 | cluster.label << 52 | fault)
        records.append(CLUSTER_END_RECORD << 60 | cluster.label << 52 | int(solution.inconsistent))
    return records


# INPUT PACKETS

def reach_packet(reach):
    return [(1, REACH_PACKET << 124 | reach)]


def detector_packet(detector, faults, count=None):
    count = len(faults) if count is None else count
    payload = 0
    for k, fault in enumerate(faults[:DETECTOR_DEGREE]):
        payload |= fault << (12 * k)
    return [(0, DETECTOR_PACKET << 124 | count << 16 | detector), (1, payload)]


def fault_packet(fault, detectors):
    header = FAULT_PACKET << 124 | fault
    for k, detector in enumerate(detectors):
        if detector is not None:
            header |= (1 << 10 | detector) << (16 + 11 * k)
    return [(1, header)]


def reliability_packet(reliabilities):
    beats = [(0, RELIABILITY_PACKET << 124)]
    for k in range(256):
        word = 0
        for i in range(16):
            word |= reliabilities[32 * (k >> 1) + 2 * i + (k & 1)] << (8 * i)
        beats.append((int(k == 255), word))
    return beats


def syndrome_packet(flipped):
    beats = [(0, SYNDROME_PACKET << 124)]
    for k in range(8):
        word = 0
        for i in range(128):
            if 128 * k + i in flipped:
                word |= 1 << i
        beats.append((int(k == 7), word))
    return beats


def configuration_packets(config):
    beats = []
    for detector in range(DETECTORS):
        beats += detector_packet(detector, config.detector_faults[detector])
    for fault in range(FAULTS):
        beats += fault_packet(fault, config.fault_detectors[fault])
    return beats


# INPUT STREAM

class Window:
    def __init__(self, number, flags, flipped, clusters, corrections, rule="frozen"):
        self.number = number
        self.flags = flags
        self.flipped = flipped
        self.clusters = clusters
        self.corrections = corrections
        self.rule = rule

    def count(self, kind):
        valid = [c for c in self.clusters if not c.oversized]
        return {
            "valid": len(valid),
            "oversized": len(self.clusters) - len(valid),
            "cut_short": sum(c.cut_short for c in self.clusters),
            "inconsistent": sum(c.inconsistent for c in valid),
            "touching": sum(c.touching for c in self.clusters),
        }[kind]

    def end_word(self):
        # Bits 21:11 count oversized clusters under the frozen rule and cut-short ones under the revised rule
        return (self.count("valid")
                | self.count("oversized" if self.rule == "frozen" else "cut_short") << 11
                | self.count("inconsistent") << 22
                | self.count("touching") << 33
                | self.flags << 44
                | self.number << 52)

    def records(self):
        records = [CORRECTION_RECORD << 60 | self.number << 52 | fault for fault in self.corrections]
        records.append(END_RECORD << 60 | self.end_word())
        return records


class Stream:
    def __init__(self, rows_limit=ROWS, checker=None, ties="arrival", rule="frozen"):
        self.rows_limit = rows_limit
        self.checker = checker
        self.ties = ties
        self.rule = rule
        self.config = Configuration()
        self.halves = [[None] * FAULTS, [None] * FAULTS]
        self.closed = 0
        self.flags = 0
        self.packet = []
        self.discarding = False
        self.windows = []

    def feed(self, beats):
        for last, data in beats:
            self.beat(last, data)

    def beat(self, last, data):
        if self.discarding:
            self.discarding = not last
            return

        self.packet.append(data)
        kind = self.packet[0] >> 124
        length = PACKET_BEATS.get(kind)
        if length is None:
            self.flags |= BAD_PACKET
            self.packet = []
            self.discarding = not last
            return
        if len(self.packet) < length:
            if last:
                self.drop(kind, self.packet)
                self.packet = []
            return

        packet = self.packet
        self.packet = []
        if not last:
            self.drop(kind, packet)
            self.discarding = True
            return
        self.apply(kind, packet)

    def drop(self, kind, packet):
        # Ingress writes each reliability word as its beat arrives, so a dropped packet keeps
        # the words of the beats before the malformed one.
        self.flags |= BAD_PACKET
        if kind == RELIABILITY_PACKET:
            self.write_reliabilities(packet[1:-1])

    def write_reliabilities(self, words):
        half = self.halves[self.closed & 1]
        for k, word in enumerate(words):
            for i in range(16):
                half[32 * (k >> 1) + 2 * i + (k & 1)] = word >> (8 * i) & 0xFF

    def apply(self, kind, packet):
        header = packet[0]
        if kind == REACH_PACKET:
            reach = header & 3
            if reach in (1, 2):
                self.config.reach = reach
            else:
                self.flags |= REACH_BAD

        elif kind == DETECTOR_PACKET:
            count = header >> 16 & 0xF
            if count > DETECTOR_DEGREE:
                self.flags |= DET_LIMIT
            else:
                self.config.detector_faults[header & 0x3FF] = [
                    packet[1] >> (12 * k) & 0xFFF for k in range(count)]

        elif kind == FAULT_PACKET:
            slots = [header >> (16 + 11 * k) & 0x7FF for k in range(FAULT_SLOTS)]
            if slots[3] >> 10:
                self.flags |= FAULT_LIMIT
            else:
                self.config.fault_detectors[header & 0xFFF] = [
                    slot & 0x3FF for slot in slots[:3] if slot >> 10]

        elif kind == RELIABILITY_PACKET:
            self.write_reliabilities(packet[1:])

        else:
            flipped = {128 * k + i for k, word in enumerate(packet[1:])
                       for i in range(128) if word >> i & 1}
            self.close_window(flipped)

    def close_window(self, flipped):
        reliabilities = self.halves[self.closed & 1]
        clusters = grow_window(self.config, self.config.reach, flipped, rows_limit=self.rows_limit, rule=self.rule)
        toggles = set()
        for cluster in clusters:
            if not cluster.oversized:
                solve_cluster(self.config, cluster, reliabilities, self.ties)
                toggles ^= set(cluster.corrections)
        window = Window(self.closed & 0xFF, self.flags, flipped, clusters, sorted(toggles), self.rule)
        if self.checker:
            self.checker(self.config, window)
        self.windows.append(window)
        self.closed += 1
        self.flags = 0


def top_records(windows):
    records = []
    for window in windows:
        records += window.records()
    return records


# CASE FILES

def write_hex(path, comment, words, digits):
    lines = [f"// {comment}", f"{len(words):08x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count does not match the number of lines")
    return words[1:]


def top_beats(words):
    if any(word >> 129 for word in words):
        raise ValueError("input beat has bits above in_last")
    return [(word >> 128, word & (1 << 128) - 1) for word in words]


# SELF-TEST

def reference_fixed_point(config, reach, flipped, owner_before, seed):
    claimed = {seed}
    while True:
        distance = {detector: 0 for detector in claimed}
        frontier = sorted(claimed)
        rows = set(claimed)
        columns = set()
        for layer in range(reach):
            following = []
            for detector in frontier:
                for fault in config.detector_faults[detector]:
                    columns.add(fault)
                    for other in config.fault_detectors[fault]:
                        rows.add(other)
                        if other not in distance and other not in owner_before:
                            distance[other] = layer + 1
                            following.append(other)
            frontier = following
        reached = {d for d in rows if d in flipped and d not in owner_before}
        if reached <= claimed:
            touching = any(d in owner_before for d in rows)
            return rows, columns, claimed, touching
        claimed |= reached


def gf2_rank(vectors):
    basis = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = vector
                break
            vector ^= basis[top]
    return len(basis)


def check_solution(rows, syndromes, reliabilities, solution, faults=None, ties="arrival"):
    width = len(reliabilities)
    augmented = [row | syndrome << width for row, syndrome in zip(rows, syndromes)]
    inconsistent = gf2_rank(augmented) > gf2_rank(rows)
    assert solution.inconsistent == inconsistent, "consistency disagrees with the rank test"

    if ties == "arrival":
        order = sorted(range(width), key=lambda j: (reliabilities[j], j))
    else:
        order = sorted(range(width), key=lambda j: (reliabilities[j], faults[j]))
    independent = []
    columns = [sum((row >> j & 1) << i for i, row in enumerate(rows)) for j in range(width)]
    for j in order:
        if gf2_rank([columns[k] for k in independent + [j]]) > len(independent):
            independent.append(j)
    assert sorted(j for j, _ in solution.pivots) == sorted(independent), "pivot columns are not the greedy basis"
    assert all(not solution.values[j] for j in range(width) if j not in independent), "non-pivot column set"

    if not inconsistent:
        for row, syndrome in zip(rows, syndromes):
            parity = sum(row >> j & 1 for j in range(width) if solution.values[j]) & 1
            assert parity == syndrome, "solution misses a row"


def random_system(rng):
    config = Configuration()
    detectors = rng.sample(range(DETECTORS), rng.randint(3, 40))
    for fault in rng.sample(range(FAULTS), rng.randint(1, 70)):
        weight = rng.choice((1, 2, 2, 3, 3, 3))
        chosen = [d for d in rng.sample(detectors, min(weight, len(detectors)))
                  if len(config.detector_faults[d]) < DETECTOR_DEGREE]
        if chosen:
            config.add_fault(fault, chosen)
    return config, detectors


def mismatch_tables(config, detectors, rng):
    # Each change edits one table only, so the two tables no longer describe one incidence.
    for _ in range(rng.randint(1, 4)):
        fault = rng.choice([f for f in range(FAULTS) if config.fault_detectors[f]])
        named = config.fault_detectors[fault]
        rows = [d for d in detectors if fault in config.detector_faults[d]]
        others = [d for d in detectors if d not in named and fault not in config.detector_faults[d]]
        change = rng.randrange(4)
        if change == 0 and rows:
            config.detector_faults[rng.choice(rows)].remove(fault)
        elif change == 1 and len(named) > 1:
            named.remove(rng.choice(named))
        elif change == 2 and others:
            detector = rng.choice(others)
            if len(config.detector_faults[detector]) < DETECTOR_DEGREE:
                config.detector_faults[detector].append(fault)
        elif change == 3 and others and len(named) < FAULT_DEGREE:
            named.append(rng.choice(others))


def self_test_system(rng, mismatched=False, ties="arrival"):
    config, detectors = random_system(rng)
    if mismatched:
        mismatch_tables(config, detectors, rng)
    reach = rng.choice((1, 2))
    rows_limit = rng.choice((ROWS, 12, 5))
    columns_limit = rng.choice((COLUMNS, 12, 5))
    if rng.random() < 0.5:
        faults = [f for f in range(FAULTS) if config.fault_detectors[f]]
        flipped = syndrome_of(config, rng.sample(faults, min(len(faults), rng.randint(0, 6))))
    else:
        flipped = set(rng.sample(detectors, rng.randint(0, len(detectors))))

    clusters = grow_window(config, reach, flipped, "fifo", None, rows_limit, columns_limit)
    for order in ("lifo", "random"):
        other = grow_window(config, reach, flipped, order, rng, rows_limit, columns_limit)
        assert [c.signature() for c in clusters] == [c.signature() for c in other], \
            f"growth depends on the search order ({order})"

    owner = {}
    one_incidence = config.one_incidence()
    for cluster in clusters:
        rows, columns, claimed, touching = reference_fixed_point(config, reach, flipped, owner, cluster.seed)
        assert (set(cluster.rows), set(cluster.columns), set(cluster.claimed), cluster.touching) == \
            (rows, columns, claimed, touching), "growth differs from the fixed point"
        if one_incidence:
            assert not cluster.touching, "a consistent configuration gave a touching cluster"
        for detector in claimed:
            owner[detector] = cluster.number
    assert set(owner) == flipped, "a flipped detector was left unclaimed"

    reliabilities = [rng.randrange(256) for _ in range(FAULTS)]
    toggles = set()
    valid_and_consistent = True
    for cluster in clusters:
        if cluster.oversized:
            valid_and_consistent = False
            continue
        solution = solve_cluster(config, cluster, reliabilities, ties)
        rows, syndromes = cluster_matrix(config, cluster)
        weights = [reliabilities[f] for f in cluster.columns]
        check_solution(rows, syndromes, weights, solution, cluster.columns, ties)
        if not solution.inconsistent:
            for detector in cluster.rows:
                named = sum(detector in config.fault_detectors[f] for f in cluster.corrections)
                assert named % 2 == (detector in cluster.claimed), "cluster solution misses a detector"
        valid_and_consistent = valid_and_consistent and not solution.inconsistent
        toggles ^= set(cluster.corrections)

        label = rng.randrange(256)
        parsed = parse_dispatch(cluster_beats(config, cluster, reliabilities, label))
        assert len(parsed) == 1 and parsed[0].label == label
        assert (parsed[0].rows, parsed[0].syndromes, parsed[0].faults, parsed[0].reliabilities) == \
            (rows, syndromes, cluster.columns, weights), "dispatch beats do not round trip"

    if valid_and_consistent:
        assert syndrome_of(config, toggles) == flipped, "window corrections miss the syndrome"
    return config, reach, flipped, reliabilities, clusters, sorted(toggles), rows_limit, columns_limit


def self_test_stream(rng, ties="arrival"):
    config, detectors = random_system(rng)
    stream = Stream(ties=ties)
    stream.feed(configuration_packets(config))
    assert stream.config.same_tables(config), "configuration packets do not round trip"
    for _ in range(3):
        reach = rng.choice((1, 2))
        stream.feed(reach_packet(reach))
        flipped = set(rng.sample(detectors, rng.randint(0, len(detectors))))
        reliabilities = [rng.randrange(256) for _ in range(FAULTS)]
        stream.feed(reliability_packet(reliabilities) + syndrome_packet(flipped))
        window = stream.windows[-1]
        clusters = grow_window(config, reach, flipped)
        toggles = set()
        for cluster in clusters:
            if not cluster.oversized:
                solve_cluster(config, cluster, reliabilities, ties)
                toggles ^= set(cluster.corrections)
        assert window.flipped == flipped and window.corrections == sorted(toggles)
        assert window.count("valid") == sum(not c.oversized for c in clusters)


def self_test_limits():
    stream = Stream()
    stream.feed(detector_packet(5, [1, 2], 11))
    stream.feed(fault_packet(7, [1, 2, 3, 4]))
    stream.feed(reach_packet(0) + reach_packet(3))
    stream.feed([(1, 9 << 124)])
    stream.feed([(1, DETECTOR_PACKET << 124 | 1 << 16 | 6)])
    stream.feed(reliability_packet([0] * FAULTS) + syndrome_packet(set()))
    window = stream.windows[-1]
    assert window.flags == DET_LIMIT | FAULT_LIMIT | REACH_BAD | BAD_PACKET
    assert stream.config.reach == 2 and not stream.config.detector_faults[5]
    assert not stream.config.fault_detectors[7] and not stream.config.detector_faults[6]

    stream.feed([(0, DETECTOR_PACKET << 124 | 1 << 16 | 6), (0, 0), (0, 0), (1, 0)])
    stream.feed(reliability_packet([0] * FAULTS) + syndrome_packet({1}))
    window = stream.windows[-1]
    assert window.flags == BAD_PACKET and window.number == 1
    assert not stream.config.detector_faults[6] and window.count("inconsistent") == 1

    # Dropped reliability packets, with in_last on payload beat 4 and missing on beat 255
    for cut in (5, 256):
        stream.feed(reliability_packet([1] * FAULTS))
        dropped = reliability_packet([2] * FAULTS)
        if cut < 256:
            stream.feed(dropped[:cut] + [(1, dropped[cut][1])])
        else:
            stream.feed([(0, data) for _, data in dropped] + [(1, 0)])
        kept = {32 * (k >> 1) + 2 * i + (k & 1) for k in range(cut - 1) for i in range(16)}
        half = stream.halves[stream.closed & 1]
        assert all(half[f] == (2 if f in kept else 1) for f in range(FAULTS)), "dropped reliability words"
        stream.feed(syndrome_packet(set()))
        assert stream.windows[-1].flags == BAD_PACKET


def self_test_ties():
    # Two equal columns of equal reliability: the first in order takes the pivot and the value.
    rows, syndromes, reliabilities = [0b11], [1], [5, 5]
    for faults in ([9, 4], [4, 9], [0xFFF, 0], [0x800, 0x7FF]):
        arrival = solve(rows, syndromes, reliabilities, faults, "arrival")
        by_index = solve(rows, syndromes, reliabilities, faults, "fault_index")
        assert arrival.values == [1, 0], "arrival order does not keep the first column"
        lower = faults.index(min(faults))
        assert by_index.values == [int(j == lower) for j in range(2)], "tie does not go to the lower fault index"

    rng = random.Random(7)
    for _ in range(200):
        count = rng.randint(1, COLUMNS)
        faults = rng.sample(range(FAULTS), count)
        reliabilities = rng.sample(range(256), count)
        assert column_order(reliabilities, faults, "arrival") == column_order(reliabilities, faults, "fault_index")


def tie_order_of(name):
    return "fault_index" if name in TIE_CASES else "arrival"


def check_case_files(cases):
    checked = []
    for path in sorted((cases / "top").glob("*.in.hex")):
        name = path.name[:-len(".in.hex")]
        # The top grows by the revised rule, so its cases expect that rule's results
        stream = Stream(checker=lambda config, window: check_window(config, window, name),
                        ties=tie_order_of(name), rule="revised")
        stream.feed(top_beats(read_hex(path)))
        expected = read_hex(cases / "top" / f"{name}.expect.hex")
        if name.startswith("review_"):
            check_review_case(stream, expected, name)
        else:
            assert top_records(stream.windows) == expected, \
                f"top/{name}: expect file differs from the model"
        checked.append(f"top/{name}")

    for path in sorted((cases / "part").glob("*.disp.hex")):
        name = path.name[:-len(".disp.hex")]
        words = read_hex(path)
        assert all(word >> 128 == 0 for word in words), f"part/{name}: bits above disp_data"
        clusters = parse_dispatch(words)
        expected = read_hex(cases / "part" / f"{name}.expect.hex")
        ties = tie_order_of(name)
        assert partition_records(clusters, ties) == expected, f"part/{name}: expect file differs from the model"
        for cluster in clusters:
            if ties == "arrival":
                assert len(set(cluster.reliabilities)) == len(cluster.reliabilities), f"part/{name}: tied reliabilities"
            assert len(set(cluster.faults)) == len(cluster.faults), f"part/{name}: repeated fault index"
            assert len(cluster.rows) <= ROWS and len(cluster.faults) <= COLUMNS
            solution = solve(cluster.rows, cluster.syndromes, cluster.reliabilities, cluster.faults, ties)
            check_solution(cluster.rows, cluster.syndromes, cluster.reliabilities, solution, cluster.faults, ties)
        checked.append(f"part/{name}")
    return checked


def check_review_case(stream, expected, name):
    # A review case expects the injected errors, so only their syndrome and the end beat's
    # window number and status are held to the stream.
    windows = iter(stream.windows)
    corrections = []
    for record in expected:
        if record >> 60 == CORRECTION_RECORD:
            corrections.append(record & 0xFFF)
            continue
        window = next(windows)
        assert record == END_RECORD << 60 | window.number << 52 | window.flags << 44, \
            f"top/{name}: window {window.number} end record"
        assert syndrome_of(stream.config, corrections) == window.flipped, \
            f"top/{name}: window {window.number} expected correction misses the syndrome"
        corrections = []
    assert next(windows, None) is None, f"top/{name}: windows without an end record"


def check_window(config, window, name):
    if config.one_incidence() and window.rule == "frozen":
        assert not any(c.touching for c in window.clusters), \
            f"top/{name}: window {window.number} has a touching cluster with tables that agree"
    if config.one_incidence() and window.rule == "revised":
        check_revised_touching(window.clusters, config.reach, f"top_revised/{name}: window {window.number}: ")
    for cluster in window.clusters:
        if tie_order_of(name) == "arrival":
            assert not cluster.tied, f"top/{name}: window {window.number} has tied reliabilities in a cluster"
        if cluster.oversized or cluster.inconsistent:
            continue
        for detector in cluster.rows:
            named = sum(detector in config.fault_detectors[f] for f in cluster.corrections)
            assert named % 2 == (detector in cluster.claimed), f"top/{name}: a solution misses a detector"
    if all(not c.oversized and not c.inconsistent for c in window.clusters):
        assert syndrome_of(config, window.corrections) == window.flipped, \
            f"top/{name}: window {window.number} corrections miss the syndrome"


# SELF-TEST OF THE REVISED RULE

def layer_distances(config, source, depth, blocked=()):
    known = {source: 0}
    ring = {source}
    for k in range(1, depth + 1):
        ring = {other for detector in ring if detector not in blocked
                for fault in config.detector_faults[detector]
                for other in config.fault_detectors[fault]} - set(known)
        known.update(dict.fromkeys(ring, k))
    return known


def reference_revised(config, reach, flipped, owner_before, seed, rows_limit, columns_limit,
                      probe=True, whole_layers=True, probe_fit=True, blocked=True):
    # Distances from every claimed detector are taken afresh for each generation. The
    # switches give the damaged growers that the comparison must catch.
    rings = {}
    stops = set(owner_before) if blocked else set()

    def distances(claimed):
        best = {}
        for source in claimed:
            if source not in rings:
                rings[source] = layer_distances(config, source, reach + 1, stops)
            for detector, k in rings[source].items():
                best[detector] = min(k, best.get(detector, k))
        return best

    def admission(claimed, dist):
        rows = set(claimed)
        columns = {}
        named = set()
        for k in range(1, reach + 1):
            upto = {f for d, j in dist.items() if j < k and d not in stops for f in config.detector_faults[d]}
            layer = sorted(upto - named)
            named = upto
            groups = [layer] if whole_layers else [[fault] for fault in layer]
            for group in groups:
                more = rows | {d for fault in group for d in config.fault_detectors[fault]}
                if len(more) > rows_limit or len(columns) + len(group) > columns_limit:
                    return rows, columns, True
                rows = more
                columns.update(dict.fromkeys(group, k))
        return rows, columns, False

    claimed = [seed]
    generations = [("seed", [seed])]
    reached = set()
    probes = 0
    while True:
        dist = distances(claimed)
        free = [d for d in sorted(flipped) if d not in owner_before and d not in claimed]
        reached |= {d for d, k in dist.items() if k <= reach}
        generation = [d for d in free if dist.get(d, reach + 2) <= reach]
        kind = "claim"
        if not generation:
            if not probe or admission(claimed, dist)[2]:
                closed_by = "cut"
                break
            probes += 1
            reached |= set(dist)
            generation = [d for d in free if dist.get(d) == reach + 1]
            kind = "probe"
            if not generation:
                closed_by = "probe"
                break
            if probe_fit and admission(claimed + generation, distances(claimed + generation))[2]:
                closed_by = "unfit"
                break
        if len(claimed) + len(generation) > rows_limit:
            closed_by = "rows"
            break
        claimed += generation
        generations.append((kind, generation))

    rows, columns, cut = admission(claimed, dist)
    touched = {owner_before[d] for d in reached if d in owner_before}
    return rows, columns, set(claimed), touched, cut, generations, probes, closed_by


def check_revised_cluster(config, reach, flipped, owner_before, cluster, rows_limit, columns_limit):
    claimed = set(cluster.claimed)
    assert len(cluster.rows) <= rows_limit and len(cluster.columns) <= columns_limit, "cluster over a limit"
    assert len(claimed) <= rows_limit and claimed <= set(cluster.rows), "claims over ROWS or not rows"
    members = [d for _, generation in cluster.generations for d in generation]
    assert sorted(members) == sorted(cluster.claimed), "claims are not whole generations"

    # Plain breadth-first search, which stops at detectors of earlier clusters
    def search(sources):
        dist = dict.fromkeys(sources, 0)
        frontier = list(sources)
        for k in range(1, reach + 2):
            frontier = [other for detector in frontier if detector not in owner_before
                        for fault in config.detector_faults[detector]
                        for other in config.fault_detectors[fault] if other not in dist]
            dist.update(dict.fromkeys(frontier, k))
        grown = [d for d in dist if dist[d] < reach and d not in owner_before]
        within = {f: 1 + min(dist[d] for d in grown if f in config.detector_faults[d])
                  for d in grown for f in config.detector_faults[d]}
        return dist, within

    def fits_whole(sources):
        within = search(sources)[1]
        rows = set(sources).union(*(config.fault_detectors[f] for f in within))
        return len(rows) <= rows_limit and len(within) <= columns_limit

    dist, within = search(claimed)
    for fault, layer in cluster.layers.items():
        assert layer == within[fault] <= reach, "column outside R fault layers of the claims"
    admitted = set(cluster.layers.values())
    assert admitted == set(range(1, len(admitted) + 1)), "admitted layers are not the first ones"
    assert cluster.cut_short == (len(within) > len(cluster.layers)), "cut-short flag"
    assert all(within[f] > max(admitted, default=0) for f in within if f not in cluster.layers), \
        "a layer was admitted in part"

    free = {d for d in flipped if d not in owner_before and d not in claimed}
    near = {d for d in free if dist.get(d, reach + 2) <= reach}
    beyond = {d for d in free if dist.get(d) == reach + 1}
    if cluster.closed_by == "rows":
        assert len(claimed) + len(near) > rows_limit, "claims stopped below ROWS"
    else:
        assert not near, "a flipped detector within R was left unclaimed"
    if cluster.closed_by == "probe":
        assert not beyond, "the last probe missed a flipped detector"
    if cluster.closed_by == "unfit":
        assert beyond and not fits_whole(claimed | beyond), "a probe that fits whole was refused"

    # Each claimed probe leaves the cluster whole
    sources = set()
    for kind, generation in cluster.generations:
        sources |= set(generation)
        if kind == "probe":
            assert fits_whole(sources), "a probe cut the cluster short"


def check_revised_touching(clusters, reach, where=""):
    # With tables that agree, a cluster reaches an earlier one only if that one stopped
    # claiming at ROWS, or took no probe claim and this cluster reached it in a probe.
    for cluster in clusters:
        for earlier, steps in cluster.touched.items():
            closed_by = clusters[earlier].closed_by
            assert closed_by == "rows" or (closed_by in ("cut", "unfit") and steps > reach), \
                f"{where}cluster {cluster.number} reaches cluster {earlier}, which closed by {closed_by}"


def self_test_revised_system(rng, mismatched, caught):
    config, detectors = random_system(rng)
    if mismatched:
        mismatch_tables(config, detectors, rng)
    reach = rng.choice((1, 2))
    rows_limit = rng.choice((ROWS, 12, 5))
    columns_limit = rng.choice((COLUMNS, 12, 5))
    if rng.random() < 0.5:
        faults = [f for f in range(FAULTS) if config.fault_detectors[f]]
        flipped = syndrome_of(config, rng.sample(faults, min(len(faults), rng.randint(0, 6))))
    else:
        flipped = set(rng.sample(detectors, rng.randint(0, len(detectors))))

    clusters = grow_window(config, reach, flipped, "fifo", None, rows_limit, columns_limit, "revised")
    for order in ("lifo", "random"):
        other = grow_window(config, reach, flipped, order, rng, rows_limit, columns_limit, "revised")
        assert [c.signature() for c in clusters] == [c.signature() for c in other], \
            f"revised growth depends on the search order ({order})"

    owner = {}
    for cluster in clusters:
        reference = reference_revised(config, reach, flipped, owner, cluster.seed, rows_limit, columns_limit)
        grown = (set(cluster.rows), cluster.layers, set(cluster.claimed), set(cluster.touched),
                 cluster.cut_short, cluster.generations, cluster.probes, cluster.closed_by)
        assert grown == reference, "revised growth differs from the reference"
        check_revised_cluster(config, reach, flipped, owner, cluster, rows_limit, columns_limit)
        for damage, switches in (("no probe", (False, True, True, True)),
                                 ("fault by fault", (True, False, True, True)),
                                 ("probe unchecked", (True, True, False, True)),
                                 ("through claims", (True, True, True, False))):
            damaged = reference_revised(config, reach, flipped, owner, cluster.seed, rows_limit,
                                        columns_limit, *switches)
            if damaged[:3] != reference[:3]:
                caught.add(damage)
        owner.update(dict.fromkeys(cluster.claimed, cluster.number))
    assert set(owner) == flipped, "a flipped detector was left unclaimed"
    if config.one_incidence():
        check_revised_touching(clusters, reach)

    # Without a refused generation or a probe claim, both rules give the same claims, rows and columns
    merged = any(c.closed_by == "rows" or any(kind == "probe" for kind, _ in c.generations) for c in clusters)
    if config.one_incidence() and not merged:
        frozen = grow_window(config, reach, flipped, "fifo", None, rows_limit, columns_limit)
        assert [(c.seed, set(c.claimed), c.oversized) for c in frozen] ==             [(c.seed, set(c.claimed), c.cut_short) for c in clusters], "claims differ from the frozen rule"
        for old, new in zip(frozen, clusters):
            assert new.cut_short or (set(old.rows), set(old.columns)) == (set(new.rows), set(new.columns)),                 "cluster differs from the frozen rule"

    reliabilities = [rng.randrange(256) for _ in range(FAULTS)]
    toggles = set()
    for cluster in clusters:
        solution = solve_cluster(config, cluster, reliabilities)
        rows, syndromes = cluster_matrix(config, cluster)
        check_solution(rows, syndromes, [reliabilities[f] for f in cluster.columns], solution)
        if not solution.inconsistent:
            for detector in cluster.rows:
                named = sum(detector in config.fault_detectors[f] for f in cluster.corrections)
                assert named % 2 == (detector in cluster.claimed), "cluster solution misses a detector"
        toggles ^= set(cluster.corrections)
    if not any(c.inconsistent for c in clusters):
        assert syndrome_of(config, toggles) == flipped, "window corrections miss the syndrome"
    return clusters


def self_test_revised_stream(rng):
    config, detectors = random_system(rng)
    stream = Stream(rule="revised")
    stream.feed(configuration_packets(config))
    for _ in range(3):
        reach = rng.choice((1, 2))
        stream.feed(reach_packet(reach))
        flipped = set(rng.sample(detectors, rng.randint(0, len(detectors))))
        reliabilities = [rng.randrange(256) for _ in range(FAULTS)]
        stream.feed(reliability_packet(reliabilities) + syndrome_packet(flipped))
        window = stream.windows[-1]
        clusters = grow_window(config, reach, flipped, rule="revised")
        toggles = set()
        for cluster in clusters:
            solve_cluster(config, cluster, reliabilities)
            toggles ^= set(cluster.corrections)
        assert window.corrections == sorted(toggles)
        word = window.end_word()
        assert word & 0x7FF == len(clusters), "end beat valid count"
        assert word >> 11 & 0x7FF == sum(c.cut_short for c in clusters), "end beat cut-short count"
        assert word >> 22 & 0x7FF == sum(c.inconsistent for c in clusters), "end beat inconsistent count"


def check_revised_case_files(cases):
    checked = []
    for path in sorted((cases / "top_revised").glob("*.in.hex")):
        name = path.name[:-len(".in.hex")]
        stream = Stream(checker=lambda config, window: check_window(config, window, name), rule="revised")
        stream.feed(top_beats(read_hex(path)))
        expected = read_hex(cases / "top_revised" / f"{name}.expect.hex")
        assert top_records(stream.windows) == expected, f"top_revised/{name}: expect file differs from the model"
        checked.append(f"top_revised/{name}")
    return checked


def self_test_revised(seed, trials):
    rng = random.Random(f"revised {seed}")
    kinds = ("windows", "clusters", "cut short", "inconsistent", "solved", "touching", "probed",
             "merged by a probe", "probe refused", "cut short after a probe merge", "claims stopped at ROWS")
    caught = set()
    lines = []
    for mismatched, count, title in ((False, trials, "revised rule, random systems"),
                                     (True, max(1, trials // 4), "revised rule, random systems, tables mismatched")):
        tally = dict.fromkeys(kinds, 0)
        for _ in range(count):
            clusters = self_test_revised_system(rng, mismatched, caught)
            tally["windows"] += 1
            tally["clusters"] += len(clusters)
            tally["cut short"] += sum(c.cut_short for c in clusters)
            tally["inconsistent"] += sum(c.inconsistent for c in clusters)
            tally["solved"] += sum(not c.inconsistent for c in clusters)
            tally["touching"] += sum(c.touching for c in clusters)
            tally["probed"] += sum(c.probes > 0 for c in clusters)
            merged = [c for c in clusters if any(k == "probe" for k, _ in c.generations)]
            tally["merged by a probe"] += len(merged)
            tally["probe refused"] += sum(c.closed_by == "unfit" for c in clusters)
            tally["cut short after a probe merge"] += sum(c.cut_short for c in merged)
            tally["claims stopped at ROWS"] += sum(c.closed_by == "rows" for c in clusters)
        lines.append(f"{title}: " + ", ".join(f"{key} {value}" for key, value in tally.items()))
    assert caught == {"no probe", "fault by fault", "probe unchecked", "through claims"}, \
        f"the reference comparison caught only {sorted(caught)}"
    for _ in range(max(1, trials // 50)):
        self_test_revised_stream(rng)

    checked = check_revised_case_files(CASES) if (CASES / "top_revised").exists() else []
    lines.append(f"revised case files checked: {len(checked)}" + (f" ({' '.join(checked)})" if checked else ""))
    return lines


def self_test(seed, trials, ties):
    rng = random.Random(seed)
    kinds = ("windows", "clusters", "oversized", "inconsistent", "solved", "touching")
    counts = {mismatched: dict.fromkeys(kinds, 0) for mismatched in (False, True)}
    for mismatched, count in ((False, trials), (True, max(1, trials // 4))):
        tally = counts[mismatched]
        for _ in range(count):
            result = self_test_system(rng, mismatched, ties)
            clusters = result[4]
            tally["windows"] += 1
            tally["clusters"] += len(clusters)
            tally["oversized"] += sum(c.oversized for c in clusters)
            tally["inconsistent"] += sum(c.inconsistent for c in clusters if not c.oversized)
            tally["solved"] += sum(not c.oversized and not c.inconsistent for c in clusters)
            tally["touching"] += sum(c.touching for c in clusters)
    for _ in range(max(1, trials // 50)):
        self_test_stream(rng, ties)
    self_test_limits()
    self_test_ties()
    print(f"tie order: {ties}")
    for mismatched, title in ((False, "random systems"), (True, "random systems, tables mismatched")):
        print(f"{title}: " + ", ".join(f"{key} {value}" for key, value in counts[mismatched].items()))

    checked = check_case_files(CASES) if CASES.exists() else []
    print(f"case files checked: {len(checked)}" + (f" ({' '.join(checked)})" if checked else ""))
    for line in self_test_revised(seed, trials):
        print(line)
    print("SELF-TEST PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--ties", choices=TIE_ORDERS, default="arrival",
                        help="order of equal reliabilities: arrival (frozen design) or fault_index (tie-break ECO)")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do (use --self-test)")
    try:
        self_test(arguments.seed, arguments.trials, arguments.ties)
    except AssertionError as failure:
        print(f"SELF-TEST FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
