#!/usr/bin/env python3
"""Reference model of the subgraph reindex unit"""

import argparse
import random
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor

HOME_MASK = (
    0xDABB4923, 0xAAD536D8, 0x81C3E30A, 0xE22B13FB, 0x38D5B0EA, 0x7B6C87C2,
    0x579851E5, 0x1E6C2259, 0xB8CFFB24, 0x4BB82839, 0xC4DD5503,
)
STEP_MASK = (
    None, 0xD4D3DB97, 0xDFBA396C, 0x163615E1, 0x90FA5C72, 0xFB3A6E82,
    0xBC4F918B, 0x31ECFC62, 0x7BA0B1C9, 0x0339E234, 0x92A5DC21,
)

SLOTS = 2048
BANKS = 8
LANES = 8
MAX_NODES = 1536
MAX_EDGES = 2048
WINDOW_SLOTS = 32
CREDITS = 4

HIT, INSERTED, COLLISION, OVER = 0, 1, 2, 3
KIND_NAMES = ("HIT", "INSERTED", "COLLISION", "OVER")


# Hash functions

def parity(value):
    return value.bit_count() & 1


def home_slot(key):
    home = 0
    for i, mask in enumerate(HOME_MASK):
        home |= parity(key & mask) << i
    return home


def probe_step(key):
    step = 1
    for i in range(1, 11):
        step |= parity(key & STEP_MASK[i]) << i
    return step


def probe_slot(key, probe):
    return (home_slot(key) + probe * probe_step(key)) % SLOTS


def bank_row(slot):
    return slot & 7, slot >> 3


# Chunk transform

class ChunkResult:
    def __init__(self, node_map, offsets, columns, status, kept, dropped):
        self.node_map = node_map
        self.offsets = offsets
        self.columns = columns
        self.status = status
        self.kept = kept
        self.dropped = dropped


def status_word(nodes, edges, node_over, edge_over):
    return nodes | (edges << 12) | (int(node_over) << 24) | (int(edge_over) << 25)


def admitted_edges(edges, edge_limit=MAX_EDGES):
    limit = min(edge_limit, MAX_EDGES)
    return list(edges[:limit]), len(edges) > limit


def distinct_ids(edges):
    seen = {}
    for source, destination in edges:
        seen.setdefault(source, None)
        seen.setdefault(destination, None)
    return list(seen)


def transform(edges, order=None, node_limit=MAX_NODES, edge_limit=MAX_EDGES):
    """Edges in index order to node map and CSR, numbering new IDs in the given order."""
    admitted, edge_over = admitted_edges(edges, edge_limit)
    keys = distinct_ids(admitted)
    limit = min(node_limit, MAX_NODES)
    if order is None:
        order = keys
    key_set = set(keys)
    order = [key for key in order if key in key_set]
    if len(set(order)) != len(order) or (len(order) < min(limit, len(keys))):
        raise ValueError("numbering order must list distinct IDs of the chunk")
    node_map = {key: lid for lid, key in enumerate(order[:limit])}
    nodes = len(node_map)

    # Split kept and dropped edges
    kept = []
    dropped = []
    for index, (source, destination) in enumerate(admitted):
        if source in node_map and destination in node_map:
            kept.append((index, node_map[source], node_map[destination]))
        else:
            dropped.append(index)

    # Count degrees and form row offsets
    degree = [0] * nodes
    for _, _, destination in kept:
        degree[destination] += 1
    offsets = [0]
    for count in degree:
        offsets.append(offsets[-1] + count)

    # Place columns in edge order
    cursor = offsets[:-1]
    columns = [0] * len(kept)
    for _, source, destination in kept:
        columns[cursor[destination]] = source
        cursor[destination] += 1

    status = status_word(nodes, len(admitted), len(keys) > limit, edge_over)
    return ChunkResult(node_map, offsets, columns, status, kept, dropped)


def check_output(edges, pairs, status, offsets, columns, csr_status=None,
                 node_limit=MAX_NODES, edge_limit=MAX_EDGES):
    """Return a list of faults; an empty list means a legal output for the chunk."""
    faults = []
    admitted, edge_over = admitted_edges(edges, edge_limit)
    keys = distinct_ids(admitted)
    key_set = set(keys)
    limit = min(node_limit, MAX_NODES)
    expected_nodes = min(len(keys), limit)

    # Check the node map is a dense bijection
    node_map = {}
    local_seen = {}
    for global_id, local_id in pairs:
        if global_id not in key_set:
            faults.append("pair for ID %08x that is not in the chunk" % global_id)
        if global_id in node_map:
            faults.append("ID %08x numbered twice (%d, %d)"
                          % (global_id, node_map[global_id], local_id))
        if local_id in local_seen:
            faults.append("local ID %d given to %08x and %08x"
                          % (local_id, local_seen[local_id], global_id))
        node_map[global_id] = local_id
        local_seen[local_id] = global_id
    if len(node_map) != expected_nodes:
        faults.append("%d IDs numbered, expected %d" % (len(node_map), expected_nodes))
    if sorted(local_seen) != list(range(len(local_seen))):
        faults.append("local IDs are not dense from 0")
    if faults:
        return faults

    # Check the status words
    expected_status = status_word(expected_nodes, len(admitted), len(keys) > limit, edge_over)
    if status != expected_status:
        faults.append("node map status %08x, expected %08x" % (status, expected_status))
    if csr_status is not None and csr_status != expected_status:
        faults.append("CSR status %08x, expected %08x" % (csr_status, expected_status))

    # Check the CSR against this numbering
    order = [global_id for global_id, _ in sorted(pairs, key=lambda pair: pair[1])]
    order += [key for key in keys if key not in node_map]
    expected = transform(edges, order, node_limit, edge_limit)
    if list(offsets) != expected.offsets:
        faults.append("row offsets differ from the numbering (first at %d)"
                      % first_difference(offsets, expected.offsets))
    if list(columns) != expected.columns:
        faults.append("columns differ from the numbering (first at %d)"
                      % first_difference(columns, expected.columns))
    return faults


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


# Stream beats

def edge_beats(edges, keep=None):
    """Pack edges four a beat; keep[i] lists the present edge positions of beat i."""
    beats = []
    position = 0
    beat_index = 0
    while position < len(edges) or not beats:
        present = keep[beat_index] if keep and beat_index < len(keep) else (0, 1, 2, 3)
        data = 0
        tkeep = 0
        for e in present:
            if position >= len(edges):
                break
            source, destination = edges[position]
            data |= (source | (destination << 32)) << (64 * e)
            tkeep |= 0xFF << (8 * e)
            position += 1
        beats.append([data, tkeep, 0])
        beat_index += 1
    beats[-1][2] = 1
    return [tuple(beat) for beat in beats]


def edges_of_beats(beats):
    edges = []
    for data, tkeep, _ in beats:
        for e in range(4):
            if (tkeep >> (8 * e)) & 1:
                word = (data >> (64 * e)) & ((1 << 64) - 1)
                edges.append((word & 0xFFFFFFFF, word >> 32))
    return edges


def node_beats(node_map, status, order=None):
    pairs = sorted(node_map.items(), key=lambda item: item[1]) if order is None else order
    beats = []
    for start in range(0, len(pairs), 4):
        data = 0
        tkeep = 0
        for f, (global_id, local_id) in enumerate(pairs[start:start + 4]):
            data |= (global_id | (local_id << 32)) << (64 * f)
            tkeep |= 0xFF << (8 * f)
        beats.append((data, tkeep, 0))
    beats.append((status | (0xFFFFFFFF << 32), 0xFF, 1))
    return beats


def parse_node_beats(beats):
    """Return pairs, status word and format faults of one chunk's node map beats."""
    pairs = []
    faults = []
    status = None
    for number, (data, tkeep, tlast) in enumerate(beats):
        if tlast:
            if tkeep != 0xFF or (data >> 32) & 0xFFFFFFFF != 0xFFFFFFFF or data >> 64:
                faults.append("beat %d: malformed status beat" % number)
            status = data & 0xFFFFFFFF
            if number != len(beats) - 1:
                faults.append("beat %d: status beat before the end" % number)
            break
        if tkeep not in (0xFF, 0xFFFF, 0xFFFFFF, 0xFFFFFFFF):
            faults.append("beat %d: tkeep %x" % (number, tkeep))
        for f in range(4):
            if (tkeep >> (8 * f)) & 1:
                word = (data >> (64 * f)) & ((1 << 64) - 1)
                if word >> 43:
                    faults.append("beat %d: high word of field %d not a local ID" % (number, f))
                pairs.append((word & 0xFFFFFFFF, (word >> 32) & 0x7FF))
    if status is None:
        faults.append("no status beat")
    return pairs, status, faults


def csr_beats(offsets, columns, status):
    beats = []
    for section, values in ((0, offsets), (1, columns)):
        for start in range(0, len(values), 8):
            data = 0
            tkeep = 0
            for f, value in enumerate(values[start:start + 8]):
                data |= (value & 0xFFFF) << (16 * f)
                tkeep |= 0x3 << (2 * f)
            beats.append((data, tkeep, section, 0))
    data = (status & 0xFFFF) | ((status >> 16) << 16) | (len(columns) << 32)
    beats.append((data, 0x3F, 2, 1))
    return beats


def parse_csr_beats(beats):
    """Return offsets, columns, status word, column count and faults of one chunk's CSR beats."""
    sections = {0: [], 1: []}
    faults = []
    status = None
    count = None
    last_section = 0
    for number, (data, tkeep, tuser, tlast) in enumerate(beats):
        if tuser == 2:
            if not tlast or tkeep != 0x3F or data >> 48:
                faults.append("beat %d: malformed status beat" % number)
            status = data & 0xFFFFFFFF
            count = (data >> 32) & 0xFFFF
            break
        if tuser not in (0, 1) or tuser < last_section or tlast:
            faults.append("beat %d: section %d out of order" % (number, tuser))
        last_section = tuser
        used = 0
        while used < 8 and (tkeep >> (2 * used)) & 3 == 3:
            used += 1
        if tkeep != (1 << (2 * used)) - 1:
            faults.append("beat %d: tkeep %x" % (number, tkeep))
        for f in range(used):
            sections[tuser].append((data >> (16 * f)) & 0xFFFF)
    if status is None:
        faults.append("no status beat")
    return sections[0], sections[1], status, count, faults


# Directed case files

def parse_ready_pattern(text):
    """Run-length tready pattern such as '1*40 0*2000 1'; the last run repeats."""
    runs = []
    for token in text.split():
        value, _, count = token.partition("*")
        runs.append((int(value), int(count) if count else None))
    return runs


def ready_at(runs, cycle):
    if not runs:
        return 1
    for value, count in runs:
        if count is None or cycle < count:
            return value
        cycle -= count
    return runs[-1][0]


def read_case(path):
    """Parse a directed case file into chunks, each with the limits in force at its first beat."""
    case = {"m_node_tready": [], "m_csr_tready": [], "chunks": [], "expect": []}
    limits = {"node_limit": MAX_NODES, "edge_limit": MAX_EDGES}
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            word, _, rest = line.partition(" ")
            if word == "config":
                for item in rest.split():
                    name, _, value = item.partition("=")
                    if name not in limits:
                        raise ValueError("%s:%d: unknown setting '%s'" % (path, number, name))
                    limits[name] = int(value, 0)
            elif word in ("m_node_tready", "m_csr_tready"):
                case[word] = parse_ready_pattern(rest)
            elif word == "gap":
                items.append(("gap", int(rest)))
            elif word == "beat":
                tokens = rest.split()
                last = "last" in tokens
                fields = [token for token in tokens if token != "last"]
                if len(fields) != 4:
                    raise ValueError("%s:%d: a beat has four edge fields" % (path, number))
                edges = []
                for field in fields:
                    if field == "-":
                        edges.append(None)
                    else:
                        source, destination = field.split(":")
                        edges.append((int(source, 16), int(destination, 16)))
                if not any(item[0] == "beat" for item in items):
                    chunk_limits = dict(limits)
                items.append(("beat", edges, last))
                if last:
                    case["chunks"].append(dict(chunk_limits, items=items))
                    items = []
            elif word == "expect":
                fields = dict(item.split("=") for item in rest.split())
                case["expect"].append({name: int(value, 0) for name, value in fields.items()})
            else:
                raise ValueError("%s:%d: unknown line '%s'" % (path, number, word))
    if any(item[0] == "beat" for item in items):
        raise ValueError("%s: beats after the last tlast" % path)
    return case


def chunk_edges(chunk):
    edges = []
    for item in chunk["items"]:
        if item[0] == "beat":
            edges.extend(edge for edge in item[1] if edge is not None)
    return edges


# Cycle-level estimate of the lookup pipeline

class Entry:
    __slots__ = ("key", "slot", "step", "ready", "age", "probes", "edge", "accepted")

    def __init__(self, key, ready, age, edge, accepted):
        self.key = key
        self.slot = home_slot(key)
        self.step = probe_step(key)
        self.ready = ready
        self.age = age
        self.probes = 1
        self.edge = edge
        self.accepted = accepted


class Read:
    __slots__ = ("lane", "entry", "key", "slot", "kind", "lid", "insert", "pending")

    def __init__(self, lane, entry):
        self.lane = lane
        self.entry = entry
        self.key = entry.key
        self.slot = entry.slot
        self.kind = None
        self.lid = 0
        self.insert = False
        self.pending = None


class Pipeline:
    """Lanes, bank arbiters, allocator, collector and reassembly window, cycle by cycle.

    Timing per probe: issue c2, arbitrate c3, compare c4, allocate c5, response seen c6.
    A lost grant replays at issue + 3, a collision at issue + 5. An entry freed at c6 is
    counted by the admission test admit_lag cycles later.
    """

    def __init__(self, depth, node_limit=MAX_NODES, edge_limit=MAX_EDGES, admit_lag=1,
                 collector_latency=2, node_ready=None, backend_latency=2, window_lag=2,
                 window_slots=WINDOW_SLOTS):
        self.depth = depth
        self.node_limit = min(node_limit, MAX_NODES)
        self.edge_limit = min(edge_limit, MAX_EDGES)
        self.admit_lag = admit_lag
        self.collector_latency = collector_latency
        self.node_ready = node_ready or []
        self.backend_latency = backend_latency
        self.window_lag = window_lag
        self.window_slots = window_slots

    def run(self, beats, limit_cycles=200000):
        depth = self.depth
        table = [None] * SLOTS
        queues = [[] for _ in range(LANES)]
        used = [0] * LANES
        frees = {}
        responses = {}
        requests = [[] for _ in range(BANKS)]
        stage4 = [None] * BANKS
        stage5 = [None] * BANKS
        credits = [CREDITS] * BANKS
        credit_returns = {}
        pointer = [LANES - 1] * BANKS
        collector = deque()
        counter = 0
        age = 0

        # Window and back end
        window_slots = self.window_slots
        window_busy = [False] * window_slots
        window_free_at = [0] * window_slots
        beat_slot = 0
        edge_parts = {}
        edge_beat = {}
        beat_remaining = [0] * window_slots
        complete = []
        staging = deque()

        stats = {name: 0 for name in (
            "stall_queue", "stall_window", "stall_both", "arb_loss", "same_key_loss",
            "credit_loss", "port_loss", "collisions", "pending_hits", "pending_collisions",
            "reads", "grants", "node_stall_cycles", "hits", "inserts", "overs")}
        stats["max_window"] = 0
        stats["max_residence"] = 0
        reads_hit = []
        reads_miss = []
        node_cycles = {}
        accept_cycles = []
        first_accept = None
        ids_total = 0
        resolved = 0
        results = []
        stalls = []
        last_result = None

        items = deque(beats)
        gap = 0
        edge_index = 0
        input_done = False
        cycle = 0
        while True:
            if cycle > limit_cycles:
                raise RuntimeError("lookup did not finish within %d cycles" % limit_cycles)

            # Return credits
            for bank in credit_returns.pop(cycle, ()):
                credits[bank] += 1

            # Allocate for reads at c5
            for bank in range(BANKS):
                read = stage5[bank]
                if read is None:
                    continue
                if read.insert:
                    if counter < self.node_limit:
                        read.kind = INSERTED
                        read.lid = counter
                        table[read.slot] = (read.key, counter)
                        counter += 1
                        node_cycles[counter] = cycle
                        collector.append((cycle + self.collector_latency, bank))
                    else:
                        read.kind = OVER
                elif read.pending is not None:
                    source = read.pending
                    read.kind = HIT if source.kind == INSERTED else OVER
                    read.lid = source.lid
                if read.kind != INSERTED:
                    credit_returns.setdefault(cycle + 1, []).append(bank)
                responses.setdefault(cycle + 1, []).append(read)

            # Hand pairs to the node map port
            if ready_at(self.node_ready, cycle):
                sent = 0
                while collector and sent < 4 and collector[0][0] <= cycle:
                    _, bank = collector.popleft()
                    credit_returns.setdefault(cycle + 1, []).append(bank)
                    sent += 1
            elif collector:
                stats["node_stall_cycles"] += 1

            # Take responses at c6
            for read in responses.pop(cycle, ()):
                entry = read.entry
                lane = read.lane
                if read.kind == COLLISION:
                    entry.slot = (entry.slot + entry.step) % SLOTS
                    entry.probes += 1
                    entry.ready = cycle + 1
                    continue
                queues[lane].remove(entry)
                frees.setdefault(cycle + 1 + self.admit_lag, []).append(lane)
                if read.kind == HIT:
                    stats["hits"] += 1
                    reads_hit.append((entry.probes, counter))
                elif read.kind == INSERTED:
                    stats["inserts"] += 1
                    reads_miss.append((entry.probes, counter))
                else:
                    stats["overs"] += 1
                resolved += 1
                results.append((entry.key, read.kind, read.lid))
                last_result = cycle + 1
                stats["max_residence"] = max(stats["max_residence"], cycle + 1 - entry.accepted)
                edge_parts[entry.edge] -= 1
                if edge_parts[entry.edge] == 0:
                    complete.append((cycle + self.backend_latency, entry.edge))

            # Write one completed edge into staging
            for done_cycle, edge in complete:
                staging.append((done_cycle, edge))
            complete = []
            if staging and staging[0][0] <= cycle:
                _, edge = staging.popleft()
                slot = edge_beat.pop(edge)
                del edge_parts[edge]
                beat_remaining[slot] -= 1
                if beat_remaining[slot] == 0:
                    window_busy[slot] = False
                    window_free_at[slot] = cycle + self.window_lag

            # Arbitrate in each bank at c3
            for bank in range(BANKS):
                waiting = requests[bank]
                requests[bank] = []
                if not waiting:
                    new = None
                elif stage5[bank] is not None and stage5[bank].insert:
                    for read in waiting:
                        stats["port_loss"] += 1
                        read.entry.ready = cycle + 2
                    new = None
                elif credits[bank] == 0:
                    for read in waiting:
                        stats["credit_loss"] += 1
                        read.entry.ready = cycle + 2
                    new = None
                else:
                    lanes = {read.lane: read for read in waiting}
                    winner = None
                    for offset in range(1, LANES + 1):
                        lane = (pointer[bank] + offset) % LANES
                        if lane in lanes:
                            winner = lanes[lane]
                            break
                    pointer[bank] = winner.lane
                    for read in waiting:
                        if read is winner:
                            continue
                        stats["arb_loss"] += 1
                        if read.key == winner.key:
                            stats["same_key_loss"] += 1
                        read.entry.ready = cycle + 2
                    credits[bank] -= 1
                    stats["grants"] += 1
                    new = winner

                    # Compare at c4 against the table and the insert one read ahead
                    ahead = stage4[bank]
                    if ahead is not None and ahead.insert and ahead.slot == new.slot:
                        if ahead.key == new.key:
                            new.pending = ahead
                            stats["pending_hits"] += 1
                        else:
                            new.kind = COLLISION
                            stats["pending_collisions"] += 1
                    else:
                        stored = table[new.slot]
                        if stored is None:
                            new.insert = True
                        elif stored[0] == new.key:
                            new.kind = HIT
                            new.lid = stored[1]
                        else:
                            new.kind = COLLISION
                    if new.kind == COLLISION:
                        stats["collisions"] += 1
                stage5[bank] = stage4[bank]
                stage4[bank] = new

            # Issue the oldest ready entry of each lane at c2
            for lane in range(LANES):
                best = None
                for entry in queues[lane]:
                    if entry.ready is not None and entry.ready <= cycle:
                        if best is None or entry.age < best.age:
                            best = entry
                if best is not None:
                    best.ready = None
                    stats["reads"] += 1
                    requests[best.slot & 7].append(Read(lane, best))

            # Admit a beat at c0
            for lane in frees.pop(cycle, ()):
                used[lane] -= 1
            if gap:
                gap -= 1
            elif not input_done:
                while items and items[0][0] == "gap":
                    gap = items.popleft()[1]
                if gap:
                    gap -= 1
                elif items:
                    _, edges, last = items[0]
                    lanes_needed = []
                    for e, edge in enumerate(edges):
                        index = edge_index + len(lanes_needed) // 2
                        if edge is not None and index < self.edge_limit:
                            lanes_needed += [2 * e, 2 * e + 1]
                    queue_ok = all(used[lane] < depth for lane in lanes_needed)
                    window_ok = not lanes_needed or (not window_busy[beat_slot] and
                                                     window_free_at[beat_slot] <= cycle)
                    if queue_ok and window_ok:
                        items.popleft()
                        if first_accept is None:
                            first_accept = cycle
                        accept_cycles.append(cycle)
                        if lanes_needed:
                            slot = beat_slot
                            beat_slot = (beat_slot + 1) % window_slots
                            window_busy[slot] = True
                        for e, edge in enumerate(edges):
                            if edge is None:
                                continue
                            if 2 * e not in lanes_needed:
                                edge_index += 1
                                continue
                            edge_parts[edge_index] = 2
                            edge_beat[edge_index] = slot
                            beat_remaining[slot] += 1
                            for side in (0, 1):
                                lane = 2 * e + side
                                entry = Entry(edge[side], cycle + 2, age, edge_index, cycle)
                                age += 1
                                queues[lane].append(entry)
                                used[lane] += 1
                                ids_total += 1
                            edge_index += 1
                        busy = sum(window_busy)
                        stats["max_window"] = max(stats["max_window"], busy)
                        if last:
                            input_done = True
                    else:
                        if not queue_ok and not window_ok:
                            cause = "stall_both"
                        elif not queue_ok:
                            cause = "stall_queue"
                        else:
                            cause = "stall_window"
                        stats[cause] += 1
                        stalls.append((cycle, cause))

            if input_done and resolved == ids_total and not staging and not complete:
                break
            cycle += 1

        stats["first_accept"] = first_accept
        stats["done"] = last_result if last_result is not None else cycle
        stats["ids"] = ids_total
        stats["nodes"] = counter
        stats["accept_cycles"] = accept_cycles
        stats["node_cycles"] = node_cycles
        stats["reads_hit"] = reads_hit
        stats["reads_miss"] = reads_miss
        stats["table"] = table
        stats["results"] = results
        stats["stalls"] = stalls
        return stats


def random_chunk(seed, nodes=MAX_NODES, edges=MAX_EDGES):
    """Random keys with each ID position new with the same probability along the chunk."""
    generator = random.Random(seed)
    positions = 2 * edges
    firsts = set([0] + generator.sample(range(1, positions), nodes - 1))
    keys = []
    seen = set()
    ids = []
    for position in range(positions):
        if position in firsts:
            while True:
                key = generator.getrandbits(32)
                if key not in seen:
                    break
            seen.add(key)
            keys.append(key)
            ids.append(key)
        else:
            ids.append(generator.choice(keys))
    edge_list = [(ids[2 * i], ids[2 * i + 1]) for i in range(edges)]
    new_beats = []
    count = 0
    for beat in range(edges // 4):
        for position in range(8 * beat, 8 * beat + 8):
            if position in firsts:
                count += 1
        new_beats.append(count)
    return edge_list, new_beats


def beats_of_edges(edges):
    beats = []
    for start in range(0, len(edges), 4):
        group = list(edges[start:start + 4])
        group += [None] * (4 - len(group))
        beats.append(("beat", group, start + 4 >= len(edges)))
    return beats


def throughput_run(arguments):
    depth, seed, admit_lag, collector_latency, window_slots = arguments
    edges, new_beats = random_chunk(seed)
    pipeline = Pipeline(depth, admit_lag=admit_lag, collector_latency=collector_latency,
                        window_slots=window_slots)
    stats = pipeline.run(beats_of_edges(edges))
    cycles = stats["done"] - stats["first_accept"] + 1
    whole = stats["ids"] / cycles

    # Window between the beats carrying the 1434th and the 1536th new ID
    first_beat = next(i for i, count in enumerate(new_beats) if count >= 1434)
    last_beat = next(i for i, count in enumerate(new_beats) if count >= 1536)
    accepts = stats["accept_cycles"]
    span = accepts[last_beat] - accepts[first_beat]
    window = 8 * (last_beat - first_beat) / span if span else float("nan")

    high_hits = [probes for probes, count in stats["reads_hit"] if count >= 1434]
    high_misses = [probes for probes, count in stats["reads_miss"] if count >= 1434]
    keep = ("stall_queue", "stall_window", "stall_both", "arb_loss", "same_key_loss",
            "credit_loss", "port_loss", "collisions", "pending_hits", "pending_collisions",
            "reads", "max_window", "max_residence")
    summary = {name: stats[name] for name in keep}
    for cause in ("stall_queue", "stall_window", "stall_both"):
        summary["window_" + cause] = sum(1 for cycle, name in stats["stalls"]
                                         if name == cause and
                                         accepts[first_beat] < cycle < accepts[last_beat])
    summary.update(depth=depth, seed=seed, cycles=cycles, whole=whole, window=window,
                   window_hit_reads=sum(high_hits) / max(1, len(high_hits)),
                   window_miss_reads=sum(high_misses) / max(1, len(high_misses)))
    return summary


def static_probes(seeds, fill=MAX_NODES):
    """Reads per hit and per miss in a table filled with random keys to the given count."""
    hit_reads = 0
    hits = 0
    miss_reads = 0
    misses = 0
    for seed in seeds:
        generator = random.Random(1000 + seed)
        table = [None] * SLOTS
        stored = []
        while len(stored) < fill:
            key = generator.getrandbits(32)
            if key in stored:
                continue
            slot = home_slot(key)
            step = probe_step(key)
            probes = 1
            while table[slot] is not None:
                slot = (slot + step) % SLOTS
                probes += 1
            table[slot] = key
            stored.append((key, probes))
        hit_reads += sum(probes for _, probes in stored)
        hits += len(stored)
        stored_keys = set(key for key, _ in stored)
        for _ in range(2000):
            key = generator.getrandbits(32)
            if key in stored_keys:
                continue
            slot = home_slot(key)
            step = probe_step(key)
            probes = 1
            while table[slot] is not None:
                slot = (slot + step) % SLOTS
                probes += 1
            miss_reads += probes
            misses += 1
    return hit_reads / hits, miss_reads / misses


def print_throughput(args):
    depths = list(range(args.min_depth, args.max_depth + 1))
    jobs = [(depth, seed, args.admit_lag, args.collector_latency, args.window_slots)
            for depth in depths for seed in range(args.seeds)]
    print("running %d chunks on %d processes (admission lag %d, collector latency %d, "
          "window %d beats)" % (len(jobs), args.threads, args.admit_lag,
                                args.collector_latency, args.window_slots), flush=True)
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(throughput_run, jobs))

    lines = []
    lines.append("Lookup of a chunk of 1,536 random nodes over 2,048 edges, %d chunks a depth, "
                 "mean and worst chunk" % args.seeds)
    lines.append("(window: beats from the one carrying the 1,434th new ID to the one carrying "
                 "the 1,536th)")
    lines.append("")
    lines.append("        IDs a cycle                  input stall cycles a chunk (queue full, "
                 "window full, both)")
    lines.append("depth   chunk         window        whole chunk         in the window")
    floor = None
    window_floor = None
    groups = {}
    for depth in depths:
        group = [r for r in results if r["depth"] == depth]
        groups[depth] = group
        count = len(group)

        def mean(name):
            return sum(r[name] for r in group) / count

        whole = mean("whole")
        window = mean("window")
        worst = min(r["whole"] for r in group)
        worst_window = min(r["window"] for r in group)
        lines.append("%5d   %5.3f %5.3f   %5.3f %5.3f   %5.0f %5.0f %5.0f   %5.1f %5.1f %5.1f"
                     % (depth, whole, worst, window, worst_window,
                        mean("stall_queue"), mean("stall_window"), mean("stall_both"),
                        mean("window_stall_queue"), mean("window_stall_window"),
                        mean("window_stall_both")))
        if floor is None and worst >= 1.5:
            floor = depth
        if window_floor is None and window >= 1.5:
            window_floor = depth
    lines.append("")
    lines.append("        requests refused a chunk               reads   collisions  pending     "
                 "longest")
    lines.append("depth   lost arb (same key)  credit  port    a chunk             hit  coll.  "
                 "residence")
    for depth in depths:
        group = groups[depth]
        count = len(group)

        def mean(name):
            return sum(r[name] for r in group) / count

        lines.append("%5d   %8.0f %8.1f  %6.0f  %5.0f   %6.0f   %8.0f   %5.1f %5.1f  %5d"
                     % (depth, mean("arb_loss"), mean("same_key_loss"), mean("credit_loss"),
                        mean("port_loss"), mean("reads"), mean("collisions"),
                        mean("pending_hits"), mean("pending_collisions"),
                        max(r["max_residence"] for r in group)))
    lines.append("")
    lines.append("REPLAY_DEPTH floor, every chunk at 1.5 IDs a cycle or more: %s"
                 % (floor if floor is not None else "none up to %d" % depths[-1]))
    lines.append("REPLAY_DEPTH floor, mean of the windows at 1.5 IDs a cycle or more: %s"
                 % (window_floor if window_floor is not None else "none up to %d" % depths[-1]))
    hit, miss = static_probes(range(args.seeds))
    group = results
    lines.append("Reads a hit %.2f and a miss %.2f with 1,536 random keys in 2,048 slots; "
                 "in the pipeline from 1,434 nodes on, hit %.2f and miss %.2f."
                 % (hit, miss, sum(r["window_hit_reads"] for r in group) / len(group),
                    sum(r["window_miss_reads"] for r in group) / len(group)))
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 0


# Performance counters and their freeze

PERF_NAMES = ("PERF_CYCLES", "PERF_IDS", "PERF_BANK_BUSY", "PERF_REPLAY_ARB",
              "PERF_REPLAY_COLL", "PERF_REPLAY_CREDIT", "PERF_STALL")
PERF_CLEAR = 0x1
PERF_FREEZE = 0x2
SWEEP_BANK_CYCLES = SLOTS


class PerfCounters:
    """The seven PERF counters with PERF_CTRL.FREEZE and CLEAR, one handshake at a time.

    write() is an APB write of PERF_CTRL, take() the core taking the transfer that carries
    it, count() the events of some core cycles and copy() one status snapshot reaching the
    APB side.
    """

    def __init__(self):
        self.freeze = 0
        self.core_freeze = 0
        self.pending = None
        self.counters = [0] * len(PERF_NAMES)
        self.values = [0] * len(PERF_NAMES)
        self.frozen = 0

    def write(self, value):
        # Writes before the core takes a transfer merge, and CLEAR stays if any of them set it
        merged = self.pending & PERF_CLEAR if self.pending is not None else 0
        self.freeze = (value & PERF_FREEZE) >> 1
        self.pending = (value & (PERF_FREEZE | PERF_CLEAR)) | merged
        self.frozen = 0

    def take(self):
        if self.pending is None:
            return
        if self.pending & PERF_CLEAR:
            self.counters = [0] * len(PERF_NAMES)
        self.core_freeze = (self.pending & PERF_FREEZE) >> 1
        self.pending = None

    def count(self, events):
        if self.core_freeze:
            return
        self.counters = [(value + events.get(name, 0)) & 0xFFFFFFFF
                         for name, value in zip(PERF_NAMES, self.counters)]

    def copy(self):
        self.values = list(self.counters)
        self.frozen = int(self.freeze and self.core_freeze and self.pending is None)

    def core_reset(self):
        # The core asks for the configuration again, which carries FREEZE but no CLEAR. The
        # reload restarts the wait for a fresh snapshot, as a write does.
        self.counters = [0] * len(PERF_NAMES)
        self.core_freeze = 0
        self.pending = self.freeze << 1
        self.frozen = 0

    def apb_reset(self):
        self.freeze = 0
        self.frozen = 0
        self.values = [0] * len(PERF_NAMES)
        self.pending = 0

    def read(self, name):
        return self.values[PERF_NAMES.index(name)]

    def read_ctrl(self):
        return self.freeze << 1


class LeakyPerfCounters(PerfCounters):
    """Counters that go on counting while frozen, for the self-test of the freeze checks."""

    def count(self, events):
        frozen = self.core_freeze
        self.core_freeze = 0
        super().count(events)
        self.core_freeze = frozen


def freeze_faults(counters, seed, steps=400):
    """Drive random traffic and PERF_CTRL writes, and check what a reader may rely on."""
    generator = random.Random(seed)
    faults = []
    held = None
    total = 0
    for _ in range(steps):
        action = generator.randrange(6)
        if action == 0:
            value = generator.choice((0x0, PERF_FREEZE, PERF_FREEZE, PERF_CLEAR | PERF_FREEZE,
                                      PERF_CLEAR))
            counters.write(value)
            held = None
            if counters.read_ctrl() != value & PERF_FREEZE:
                faults.append("PERF_CTRL reads %x after %x" % (counters.read_ctrl(), value))
        elif action == 1:
            if counters.pending is not None and counters.pending & PERF_CLEAR:
                total = 0
            counters.take()
        elif action in (2, 3):
            ids = generator.randrange(16)
            if not counters.core_freeze:
                total += ids
            counters.count({"PERF_CYCLES": 1, "PERF_IDS": ids, "PERF_BANK_BUSY": 8})
        else:
            counters.copy()
        if counters.frozen:
            if not counters.freeze:
                faults.append("PERF_FROZEN while FREEZE is 0")
            if held is None:
                held = list(counters.values)
                if counters.read("PERF_IDS") != total & 0xFFFFFFFF:
                    faults.append("frozen PERF_IDS %d, %d counted" % (counters.read("PERF_IDS"),
                                                                      total))
            elif counters.values != held:
                faults.append("frozen values moved from %s to %s" % (held, counters.values))
        if faults:
            break
    return faults


def perf_selftest(seeds):
    """Directed cases of the interface document, then random ones, then a broken model."""
    faults = []
    one = {"PERF_CYCLES": 1, "PERF_IDS": 2, "PERF_BANK_BUSY": 3}

    # Counted until the core takes FREEZE, held after, and counted on from there
    counters = PerfCounters()
    counters.count(one)
    counters.write(PERF_FREEZE)
    counters.count(one)
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.frozen != 1 or counters.read("PERF_IDS") != 4:
        faults.append("freeze: PERF_FROZEN %d PERF_IDS %d" % (counters.frozen,
                                                              counters.read("PERF_IDS")))
    counters.write(0)
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.frozen != 0 or counters.read("PERF_IDS") != 6:
        faults.append("unfreeze: PERF_FROZEN %d PERF_IDS %d" % (counters.frozen,
                                                                counters.read("PERF_IDS")))

    # CLEAR and FREEZE in one write, then CLEAR while frozen
    counters.write(PERF_CLEAR | PERF_FREEZE)
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.values != [0] * len(PERF_NAMES) or counters.read_ctrl() != PERF_FREEZE:
        faults.append("clear and freeze: %s" % counters.values)
    counters.write(0)
    counters.take()
    counters.count(one)
    counters.write(PERF_FREEZE)
    counters.take()
    counters.write(PERF_CLEAR | PERF_FREEZE)
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.values != [0] * len(PERF_NAMES) or not counters.frozen:
        faults.append("clear while frozen: %s" % counters.values)

    # Writes merged before the core takes them: CLEAR stays, and 0x2, 0x0, 0x2 never run
    counters.write(0)
    counters.take()
    counters.count(one)
    counters.write(PERF_CLEAR | PERF_FREEZE)
    counters.write(PERF_FREEZE)
    counters.take()
    counters.write(0)
    counters.write(PERF_FREEZE)
    counters.count(one)
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.values != [0] * len(PERF_NAMES) or not counters.frozen:
        faults.append("merged writes: PERF_FROZEN %d values %s" % (counters.frozen,
                                                                 counters.values))

    # rst_n: counters and the core's FREEZE return to 0, and the sweep counts until the reload
    # freezes them again, here after 22 of its 256 cycles
    counters.write(0)
    counters.take()
    counters.count(one)
    counters.write(PERF_FREEZE)
    counters.take()
    counters.count(one)
    counters.copy()
    counters.core_reset()
    if counters.frozen or counters.read("PERF_IDS") != 2:
        faults.append("rst_n: PERF_FROZEN %d, PERF_IDS %d before the first copy"
                      % (counters.frozen, counters.read("PERF_IDS")))
    counters.count({"PERF_BANK_BUSY": 176})
    counters.copy()
    if counters.frozen:
        faults.append("rst_n: PERF_FROZEN 1 before the reload was taken")
    counters.take()
    counters.count({"PERF_BANK_BUSY": SWEEP_BANK_CYCLES - 176})
    counters.copy()
    if (not counters.frozen or counters.read_ctrl() != PERF_FREEZE
            or counters.read("PERF_BANK_BUSY") != 176 or counters.read("PERF_IDS") != 0):
        faults.append("rst_n: PERF_FROZEN %d values %s" % (counters.frozen, counters.values))

    # preset_n: FREEZE and PERF_FROZEN return to 0, the counters run on from their values
    counters.apb_reset()
    if counters.read_ctrl() or counters.frozen or counters.read("PERF_BANK_BUSY"):
        faults.append("preset_n: PERF_CTRL %x PERF_FROZEN %d" % (counters.read_ctrl(),
                                                               counters.frozen))
    counters.take()
    counters.count(one)
    counters.copy()
    if counters.read("PERF_BANK_BUSY") != 176 + 3:
        faults.append("preset_n: PERF_BANK_BUSY %d" % counters.read("PERF_BANK_BUSY"))

    for seed in range(seeds):
        found = freeze_faults(PerfCounters(), seed)
        if found:
            faults.append("seed %d: %s" % (seed, found[0]))
    if not any(freeze_faults(LeakyPerfCounters(), seed) for seed in range(seeds)):
        faults.append("the freeze checks passed counters that count while frozen")
    return faults


# Command line

def command_hash(args):
    for text in args.keys:
        key = int(text, 16)
        home = home_slot(key)
        step = probe_step(key)
        slots = [(home + p * step) % SLOTS for p in range(args.probes)]
        print("%08x home %4d step %4d bank %d row %3d probes %s"
              % (key, home, step, home & 7, home >> 3, " ".join(str(s) for s in slots)))
    return 0


def command_case(args):
    status = 0
    for path in args.files:
        case = read_case(path)
        print("case %s: %d chunk(s)" % (path, len(case["chunks"])))
        for number, chunk in enumerate(case["chunks"]):
            edges = chunk_edges(chunk)
            result = transform(edges, None, chunk["node_limit"], chunk["edge_limit"])
            word = result.status
            print("  chunk %d: %d edges present, status %08x (nodes %d, edges %d, node-over %d,"
                  " edge-over %d), kept %d, dropped %d"
                  % (number, len(edges), word, word & 0xFFF, (word >> 12) & 0xFFF,
                     (word >> 24) & 1, (word >> 25) & 1, len(result.kept), len(result.dropped)))
            if number >= len(case["expect"]):
                print("  chunk %d: no expect line in the file" % number)
                status = 1
                continue
            expect = case["expect"][number]
            want = status_word(expect.get("nodes", 0), expect.get("edges", 0),
                               expect.get("node_over", 0), expect.get("edge_over", 0))
            if want != word:
                print("  chunk %d: expected status %08x in the file, model gives %08x"
                      % (number, want, word))
                status = 1
            if args.pipeline:
                pipeline = Pipeline(args.depth, node_limit=chunk["node_limit"],
                                    edge_limit=chunk["edge_limit"],
                                    node_ready=case["m_node_tready"])
                stats = pipeline.run(chunk["items"])
                print("  chunk %d pipeline: %d cycles, reads %d, lost arb %d (same key %d), "
                      "credit %d, port %d, collisions %d, pending hit %d, pending collision %d, "
                      "over %d"
                      % (number, stats["done"] - stats["first_accept"] + 1, stats["reads"],
                         stats["arb_loss"], stats["same_key_loss"], stats["credit_loss"],
                         stats["port_loss"], stats["collisions"], stats["pending_hits"],
                         stats["pending_collisions"], stats["overs"]))
        if len(case["expect"]) > len(case["chunks"]):
            print("  more expect lines than chunks")
            status = 1
    return status


def command_selftest(args):
    failures = 0
    for seed in range(args.seeds):
        generator = random.Random(seed)
        edges, _ = random_chunk(seed, nodes=200 + seed * 37, edges=400)
        node_limit = generator.choice((MAX_NODES, 150, 0, 1))
        edge_limit = generator.choice((MAX_EDGES, 300, 0))
        keys = distinct_ids(admitted_edges(edges, edge_limit)[0])
        generator.shuffle(keys)
        result = transform(edges, keys, node_limit, edge_limit)
        pairs = list(result.node_map.items())
        generator.shuffle(pairs)
        faults = check_output(edges, pairs, result.status, result.offsets, result.columns,
                              result.status, node_limit, edge_limit)
        node = parse_node_beats(node_beats(result.node_map, result.status))
        csr = parse_csr_beats(csr_beats(result.offsets, result.columns, result.status))
        faults += node[2] + csr[4]
        if node[1] != result.status or csr[2] != result.status or csr[3] != len(result.columns):
            faults.append("status beats do not round-trip")
        if edges_of_beats(edge_beats(edges)) != edges:
            faults.append("edge beats do not round-trip")

        # Break the numbering and expect the checker to notice
        if len(pairs) >= 2:
            broken = list(pairs)
            broken[0] = (broken[0][0], broken[1][1])
            if not check_output(edges, broken, result.status, result.offsets, result.columns,
                                None, node_limit, edge_limit):
                faults.append("checker passed a duplicate local ID")
        if result.columns:
            columns = list(result.columns)
            columns[-1] ^= 1
            if not check_output(edges, pairs, result.status, result.offsets, columns,
                                None, node_limit, edge_limit):
                faults.append("checker passed a wrong column")
        print("selftest seed %d: nodes %d edges %d kept %d: %s"
              % (seed, result.status & 0xFFF, (result.status >> 12) & 0xFFF,
                 len(result.kept), "ok" if not faults else "; ".join(faults)))
        failures += bool(faults)

    # Check the pipeline numbering against the checker
    for seed in range(args.seeds):
        edges, _ = random_chunk(seed, nodes=300, edges=256)
        stats = Pipeline(4 + seed % 9).run(beats_of_edges(edges))
        table = stats["table"]
        node_map = {entry[0]: entry[1] for entry in table if entry is not None}
        pairs = list(node_map.items())
        result = transform(edges, [key for key, _ in sorted(pairs, key=lambda p: p[1])])
        faults = check_output(edges, pairs, result.status, result.offsets, result.columns)
        for key, kind, lid in stats["results"]:
            if kind not in (HIT, INSERTED) or node_map.get(key) != lid:
                faults.append("ID %08x answered %s %d, table holds %s"
                              % (key, KIND_NAMES[kind], lid, node_map.get(key)))
                break
        print("selftest pipeline seed %d: %d nodes in the table: %s"
              % (seed, len(pairs), "ok" if not faults else "; ".join(faults)))
        failures += bool(faults)
    # Counter freeze
    faults = perf_selftest(args.seeds)
    print("selftest counter freeze: %s" % ("ok" if not faults else "; ".join(faults)))
    failures += bool(faults)
    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model and lookup throughput estimate of the subgraph reindex unit.")
    commands = parser.add_subparsers(dest="command")

    throughput = commands.add_parser("throughput", help="REPLAY_DEPTH sweep (default command)")
    throughput.add_argument("--min-depth", type=int, default=4)
    throughput.add_argument("--max-depth", type=int, default=12)
    throughput.add_argument("--seeds", type=int, default=40, help="random chunks a depth")
    throughput.add_argument("--threads", type=int, default=4)
    throughput.add_argument("--admit-lag", type=int, default=1,
                            help="cycles from a freed entry to the admission test seeing it")
    throughput.add_argument("--collector-latency", type=int, default=2,
                            help="cycles from allocation to the node map handshake")
    throughput.add_argument("--window-slots", type=int, default=WINDOW_SLOTS,
                            help="beat slots of the reassembly window")
    throughput.add_argument("--output", help="also write the table to this file")

    hash_command = commands.add_parser("hash", help="home, step and probe slots of keys")
    hash_command.add_argument("keys", nargs="+", help="32-bit keys in hex")
    hash_command.add_argument("--probes", type=int, default=4)

    case = commands.add_parser("case", help="expected status of directed case files")
    case.add_argument("files", nargs="+")
    case.add_argument("--pipeline", action="store_true", help="also run the cycle model")
    case.add_argument("--depth", type=int, default=8)

    selftest = commands.add_parser("selftest", help="transform, checker and beat round trips")
    selftest.add_argument("--seeds", type=int, default=8)

    argv = list(sys.argv[1:] if argv is None else argv)
    if not argv or (argv[0].startswith("-") and argv[0] not in ("-h", "--help")):
        argv.insert(0, "throughput")
    args = parser.parse_args(argv)
    handlers = {"throughput": print_throughput, "hash": command_hash, "case": command_case,
                "selftest": command_selftest}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
