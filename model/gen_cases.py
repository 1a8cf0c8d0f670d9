#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py               Writes the testbench cases from the model
# ----------------------------------------------------------------------

import argparse
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import csr_model as model  # noqa: E402

ROOT    = Path(__file__).resolve().parent.parent
COMMAND = "python3 model/gen_cases.py"

MARKER_WORD   = 14
MARKER        = 0xC5B0_CA5E
CALM_WORD     = 15
BUCKETS_WORD  = 40
THRESH_WORD   = 64
COUNT_WORD    = THRESH_WORD + model.SLICES * model.BUCKETS
CONFIG_WORDS  = COUNT_WORD + model.SLICES * model.BUCKETS
BEAT_DIGITS   = 145            # {last, keep[63:0], data[511:0]}
EXPECT_DIGITS = 84             # {owners[31:0], mask[7:0], address[39:0], data[255:0]}

MAX_BEATS = 1024
MAX_LINES = 4096


# ----------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------

def empty_lane(rng=None):
    if rng is None:
        return (0, 0, 0)
    return (0, rng.getrandbits(32), rng.getrandbits(32))


def interleave(slice_lists, rotate=True, rng=None):
    """Beat i carries edge i of every slice; lane k holds slice (k + i) mod 8 when rotating."""
    beats = []
    for index in range(max(len(edges) for edges in slice_lists)):
        lanes = []
        for lane in range(model.LANES):
            owner = (lane + index) % model.SLICES if rotate else lane
            edges = slice_lists[owner]
            if index < len(edges):
                lanes.append((model.FULL_KEEP, *edges[index]))
            else:
                lanes.append(empty_lane(rng))
        beats.append(model.Beat(lanes))
    return beats


def scatter(lanes, rng, empty_share=0.0):
    """Lanes in stream order over beats, each at a random position, with some empty lanes."""
    beats, pending = [], list(lanes)
    while pending:
        slots = [index for index in range(model.LANES) if rng.random() >= empty_share] or [rng.randrange(model.LANES)]
        row = [empty_lane(rng) for _ in range(model.LANES)]
        for slot in slots:
            if pending:
                row[slot] = pending.pop(0)
        beats.append(model.Beat(row))
    return beats


def close(beats, last=True, empty_tail=False):
    if empty_tail:
        beats.append(model.Beat([empty_lane() for _ in range(model.LANES)]))
    if last:
        beats[-1].last = True
    return beats


# ----------------------------------------------------------------------
# Edge patterns
# ----------------------------------------------------------------------

def sorted_degrees(rng, first, owner, count):
    """count edges of one slice over random vertices, in source order, so runs of one vertex occur."""
    vertices = sorted(rng.randrange(model.PER_SLICE) for _ in range(count))
    return [(first + owner * model.PER_SLICE + vertex, rng.getrandbits(32)) for vertex in vertices]


def stride_two(rng, first, owner, count):
    return [(first + owner * model.PER_SLICE + 2 * index, rng.getrandbits(32)) for index in range(count)]


def shuffle_within_sources(rng, edges):
    """Same source order, destinations of each source in another order."""
    result, index = [], 0
    while index < len(edges):
        end = index
        while end < len(edges) and edges[end][0] == edges[index][0]:
            end += 1
        group = [destination for _, destination in edges[index:end]]
        rng.shuffle(group)
        result.extend((edges[index][0], destination) for destination in group)
        index = end
    return result


def hot_stream(rng, first, count, hot_vertices, hot_share):
    """Uniform sources, with runs of one vertex and a few vertices of high degree."""
    hot = [first + rng.randrange(model.WINDOW) for _ in range(hot_vertices)]
    edges = []
    while len(edges) < count:
        if rng.random() < hot_share:
            source = rng.choice(hot)
            run = rng.randint(1, 12)
        else:
            source = first + rng.randrange(model.WINDOW)
            run = 1
        edges.extend((source, rng.getrandbits(32)) for _ in range(run))
    return edges[:count]


def outside(rng, first):
    if first and rng.random() < 0.5:
        return rng.randrange(first)
    return rng.randrange(first + model.WINDOW, 1 << 32)


def with_faults(rng, edges, first, window_share, keep_share):
    """Stream lanes with extra out-of-window and mixed-keep lanes mixed in."""
    lanes = []
    for source, destination in edges:
        while rng.random() < window_share + keep_share:
            if rng.random() < window_share / (window_share + keep_share):
                lanes.append((model.FULL_KEEP, outside(rng, first), rng.getrandbits(32)))
            else:
                # Half of the mixed-keep lanes also lie outside the window, which counts in ERR_KEEP alone
                keep = rng.randrange(1, model.FULL_KEEP)
                wrong = outside(rng, first) if rng.random() < 0.5 else first + rng.randrange(model.WINDOW)
                lanes.append((keep, wrong, rng.getrandbits(32)))
        lanes.append((model.FULL_KEEP, source, destination))
    return lanes


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, about, config, pass1=(), pass2=(), end_pass=(False, False), calm=False):
        self.name, self.about, self.config = name, about, config
        self.pass1, self.pass2, self.end_pass = list(pass1), list(pass2), end_pass
        self.calm = calm


def case_workload_stride():
    rng = random.Random(11)
    config = model.Config(0x0001_0000, 0x1000_0000, 0x0100_0000, 0x0200_0000, 0x0300_0000)
    first = config.first_vertex
    lists = [stride_two(rng, first, owner, 512) for owner in range(model.SLICES)]
    return Case("workload_stride", "sources step by two in every slice, one edge each, one edge a slice per beat",
                config, close(interleave(lists)), close(interleave(lists)), calm=True)


def case_workload_degree():
    rng = random.Random(12)
    config = model.Config(0x0004_0000, 0xFFFF_F800, 0x0012_3400, 0x0045_6700, 0x0078_9A00)
    first = config.first_vertex
    lists = [sorted_degrees(rng, first, owner, 512) for owner in range(model.SLICES)]
    second = [shuffle_within_sources(rng, edges) for edges in lists]
    return Case("workload_degree", "random degrees in source order, one edge a slice per beat, row pointers wrap",
                config, close(interleave(lists)), close(interleave(second)))


def case_two_slice():
    rng = random.Random(13)
    config = model.Config(0x0000_6000, 0x0000_0040, 0x0020_0000, 0x0021_0000, 0x0022_0000)
    first = config.first_vertex
    lists = [[] for _ in range(model.SLICES)]
    for owner in (2, 5):
        lists[owner] = sorted_degrees(rng, first, owner, 512)
    second = [shuffle_within_sources(rng, edges) for edges in lists]
    return Case("two_slice", "slices 2 and 5 alone at one edge a beat each, the others see no edge",
                config, close(interleave(lists, rotate=False)), close(interleave(second, rotate=False)))


def case_random_uniform():
    rng = random.Random(14)
    config = model.Config(0x00A0_0000, 0x0000_1000, 0x0030_0000, 0x0031_0000, 0x0032_0000)
    first = config.first_vertex
    edges = [(first + rng.randrange(model.WINDOW), rng.getrandbits(32)) for _ in range(1536)]
    second = list(edges)
    rng.shuffle(second)
    lanes1 = [(model.FULL_KEEP, *edge) for edge in edges]
    lanes2 = [(model.FULL_KEEP, *edge) for edge in second]
    return Case("random_uniform", "uniform random sources, random lanes, pass two in another random order",
                config, close(scatter(lanes1, rng, 0.05)), close(scatter(lanes2, rng, 0.05)))


def case_random_hot():
    rng = random.Random(15)
    config = model.Config(0x0000_0000, 0x0000_0007, 0x0033_0000, 0x0034_0000, 0x0035_0000)
    first = config.first_vertex
    edges = hot_stream(rng, first, 1024, 6, 0.6)
    second = list(edges)
    rng.shuffle(second)
    lanes1 = [(model.FULL_KEEP, *edge) for edge in edges]
    lanes2 = [(model.FULL_KEEP, *edge) for edge in second]
    return Case("random_hot", "runs of one vertex and a few vertices of high degree, random lanes and order",
                config, close(scatter(lanes1, rng, 0.1)), close(scatter(lanes2, rng, 0.1)))


def case_crowded():
    rng = random.Random(21)
    config = model.Config(0x0008_0000, 0x0000_0200, 0x0036_0000, 0x0037_0000, 0x0038_0000)
    first = config.first_vertex
    lists = []
    for owner in range(model.SLICES):
        count = 700 if owner == 0 else 200
        lists.append([(first + owner * model.PER_SLICE + rng.randrange(model.PER_SLICE), rng.getrandbits(32))
                      for _ in range(count)])
    edges = [edge for edges in lists for edge in edges]
    rng.shuffle(edges)
    for edges_of_slice in lists:
        rng.shuffle(edges_of_slice)
    second = []
    while any(lists):
        for edges_of_slice in lists:
            second.extend(edges_of_slice[:50])
            del edges_of_slice[:50]
    lanes1 = [(model.FULL_KEEP, *edge) for edge in edges]
    lanes2 = [(model.FULL_KEEP, *edge) for edge in second]
    return Case("crowded", "random order, pass two in bursts of 50 edges for one slice, 700 edges in slice 0",
                config, close(scatter(lanes1, rng, 0.3)), close(scatter(lanes2, rng, 0.3)))


def runs_of_vertices(rng, first, owner, count):
    """count edges of one slice in runs of one vertex, vertices rising so that the bank (v[1:0]) moves on by one."""
    edges, vertex = [], rng.randrange(4)
    while len(edges) < count:
        run = min(rng.randint(2, 6), count - len(edges))
        edges.extend((first + owner * model.PER_SLICE + vertex, rng.getrandbits(32)) for _ in range(run))
        vertex += 1 + 4 * rng.randrange(3)
    return edges


def case_runs():
    rng = random.Random(20)
    config = model.Config(0x0002_0000, 0x0000_0400, 0x0043_0000, 0x0044_0000, 0x0046_0000)
    first = config.first_vertex
    lists = [runs_of_vertices(rng, first, owner, 240) for owner in range(model.SLICES)]
    second = [shuffle_within_sources(rng, edges) for edges in lists]
    return Case("runs", "runs of one vertex on the four counter banks in turn, one edge a slice per beat",
                config, close(interleave(lists)), close(interleave(second)), calm=True)


def same_bank_runs(rng, first, owner):
    """Six runs of three to eight edges of one vertex in each counter bank in turn, so writes queue up."""
    edges, step = [], rng.randrange(4)
    for bank in range(4):
        for _ in range(6):
            vertex = 4 * step + bank
            edges.extend((first + owner * model.PER_SLICE + vertex, rng.getrandbits(32)) for _ in range(rng.randint(3, 8)))
            step += rng.randint(1, 3)
    return edges


def case_same_bank():
    rng = random.Random(22)
    config = model.Config(0x000C_0000, 0x0000_0100, 0x0039_0000, 0x003A_0000, 0x003B_0000)
    first = config.first_vertex
    lists = [same_bank_runs(rng, first, owner) for owner in range(model.SLICES)]
    second = [shuffle_within_sources(rng, edges) for edges in lists]
    return Case("same_bank", "runs of one vertex back to back in one counter bank, one edge a slice per beat",
                config, close(interleave(lists)), close(interleave(second)))


def heavy_edges(rng, first, owner, bank, degree, gaps):
    """degree edges of one vertex in the given bank, and four edges a gap on vertices of the other banks."""
    base = first + owner * model.PER_SLICE
    vertex = 4 * rng.randrange(64, 192) + bank
    others = [other for other in range(model.PER_SLICE) if other % 4 != bank]
    heavy = [(base + vertex, rng.getrandbits(32)) for _ in range(degree)]
    light = [(base + rng.choice(others), rng.getrandbits(32)) for _ in range(4 * gaps)]
    return heavy, light


def gapped(rng, heavy, light, crossing, after_gap):
    """Runs of the heavy vertex with four light edges between them, heavy[crossing] opening a run when after_gap."""
    gaps = len(light) // 4
    if after_gap:
        cuts = rng.sample([index for index in range(1, len(heavy)) if index != crossing], gaps - 1) + [crossing]
    else:
        cuts = rng.sample([index for index in range(1, len(heavy)) if abs(index - crossing) > 8], gaps)
    edges, start = [], 0
    for number, cut in enumerate(sorted(cuts)):
        edges.extend(heavy[start:cut])
        edges.extend(light[4 * number:4 * number + 4])
        start = cut
    return edges + heavy[start:]


def two_lanes(slice_lists):
    """Beat i carries edges 2i and 2i + 1 of list j in lanes 2j and 2j + 1."""
    return interleave([edges[half::2] for edges in slice_lists for half in (0, 1)], rotate=False)


def case_high_degree():
    rng = random.Random(23)
    config = model.Config(0x0014_0000, 0x0000_0C00, 0x0054_0000, 0x0055_0000, 0x0056_0000)
    first = config.first_vertex

    # One heavy vertex in each of slices 0, 3, 4 and 7, each in another
    # bank. The edge that finds count 1,023 in pass one or cursor 1,023 in
    # pass two reads its bank after a gap or takes the value forwarded
    # within a run, in all four pairings over the two passes.
    plan = [(0, 0, True, True), (3, 1, True, False), (4, 2, False, True), (7, 3, False, False)]
    first_pass, second_pass = [], []
    for owner, bank, gap_one, gap_two in plan:
        heavy, light = heavy_edges(rng, first, owner, bank, rng.randint(1100, 1200), 24)
        offset = sum(1 for source, _ in light if source < heavy[0][0])
        first_pass.append(gapped(rng, heavy, light, 1023, gap_one))
        rng.shuffle(heavy)
        rng.shuffle(light)
        second_pass.append(gapped(rng, heavy, light, 1023 - offset, gap_two))
    return Case("high_degree", "one vertex of degree 1,100 to 1,200 in four slices and banks, two edges a slice per beat",
                config, close(two_lanes(first_pass)), close(two_lanes(second_pass)))


def case_small():
    rng = random.Random(16)
    config = model.Config(0x0000_2000, 0x0000_0100, 0x0040_0000, 0x0041_0000, 0x0042_0000)
    first = config.first_vertex
    lists = [sorted_degrees(rng, first, owner, 96) for owner in range(model.SLICES)]
    second = [shuffle_within_sources(rng, edges) for edges in lists]
    return Case("small", "short window for the reset runs, one edge a slice per beat",
                config, close(interleave(lists)), close(interleave(second)))


def case_errors(name, seed, window_base, bases, end_pass):
    rng = random.Random(seed)
    config = model.Config(window_base, 0x0000_0300, *bases)
    first = config.first_vertex
    edges = [(first + rng.randrange(model.WINDOW), rng.getrandbits(32)) for _ in range(512)]
    edges.sort(key=lambda edge: edge[0])
    second = shuffle_within_sources(rng, edges)
    lanes1 = with_faults(rng, edges, first, 0.06, 0.04)
    lanes2 = with_faults(rng, second, first, 0.06, 0.04)
    pass1 = close(scatter(lanes1, rng, 0.15), last=not end_pass[0])
    pass2 = close(scatter(lanes2, rng, 0.15), last=not end_pass[1], empty_tail=not end_pass[1])
    about = "sources outside the window, mixed keep bits, garbage in empty lanes, pass {} ended by END_PASS"
    return Case(name, about.format(1 if end_pass[0] else 2), config, pass1, pass2, end_pass)


def case_ring():
    rng = random.Random(18)
    config = model.Config(0x0010_0000, 0x0000_0020, 0x0050_0000, 0x0051_0000, 0x0052_0000)
    common = [model.BUCKETS - 1 - bucket for bucket in range(model.BUCKETS - 1)]
    config.thresh = [list(common) for _ in range(model.SLICES)]
    for bucket in range(model.BUCKETS - 8, model.BUCKETS - 1):
        config.thresh[3][bucket] = common[bucket] + 3
    first = config.first_vertex
    lists = []
    for owner in range(model.SLICES):
        vertices = sorted(rng.sample(range(model.PER_SLICE), 16))
        edges = []
        for vertex in vertices:
            edges.extend((first + owner * model.PER_SLICE + vertex, rng.getrandbits(32)) for _ in range(rng.randint(1, 36)))
        lists.append(edges)
    second = [list(reversed(edges)) for edges in lists]
    return Case("ring", f"thresholds {model.BUCKETS - 1} down to 1 by broadcast, slice 3 with its own, degrees 1 to 36",
                config, close(interleave(lists)), close(interleave(second)))


def case_idle():
    config = model.Config(0x0000_4000, 0x0000_0010, 0x0060_0000, 0x0061_0000, 0x0062_0000)
    return Case("idle", "configuration alone, no window is started", config)


def all_cases():
    return [
        case_workload_stride(),
        case_workload_degree(),
        case_two_slice(),
        case_random_uniform(),
        case_random_hot(),
        case_crowded(),
        case_same_bank(),
        case_high_degree(),
        case_small(),
        case_runs(),
        case_errors("errors_a", 17, 0x0000_6000, (0x0070_0000, 0x0071_0000, 0x0072_0000), (True, False)),
        case_errors("errors_b", 19, 0x0000_A123, (0x00F0_0000, 0x00F1_0000, 0x00F2_0000), (False, True)),
        case_ring(),
        case_idle(),
    ]


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def header(case, what):
    return (f"// {case.name}: {what}\n"
            f"// Generated by model/gen_cases.py from model/csr_model.py; do not edit.\n"
            f"// Regenerate with: {COMMAND}\n"
            f"// Case: {case.about}\n")


def beat_word(beat):
    keep = data = 0
    for lane, (lane_keep, source, destination) in enumerate(beat.lanes):
        keep |= (lane_keep & 0xFF) << (8 * lane)
        data |= ((destination & model.MASK32) << 32 | (source & model.MASK32)) << (64 * lane)
    return f"{(int(beat.last) << 576) | (keep << 512) | data:0{BEAT_DIGITS}x}"


def expect_word(address, line):
    owners = data = 0
    for lane in range(model.LANES):
        owners |= line.owners[lane] << (4 * lane)
        data |= line.values[lane] << (32 * lane)
    return f"{(owners << 304) | (line.mask << 296) | (address << 256) | data:0{EXPECT_DIGITS}x}"


def config_words(case, result, lines):
    config, status = case.config, result.status if result else model.Status()
    words = [0] * CONFIG_WORDS
    words[0:5] = [config.window_base, config.edge_offset, config.row_base, config.col_base, config.map_base]
    words[5:14] = [len(case.pass1), len(case.pass2), lines, status.total, status.dropped_window,
                   status.dropped_keep, int(case.end_pass[0]), int(case.end_pass[1]), sum(status.pass2_edges)]
    words[MARKER_WORD] = MARKER
    words[CALM_WORD] = int(case.calm)
    words[BUCKETS_WORD] = model.BUCKETS
    for owner in range(model.SLICES):
        words[16 + owner] = status.pass1_edges[owner]
        words[24 + owner] = status.pass2_edges[owner]
        words[32 + owner] = status.slice_total[owner]
        for bucket in range(model.BUCKETS):
            if bucket < model.BUCKETS - 1:
                words[THRESH_WORD + model.BUCKETS * owner + bucket] = config.thresh[owner][bucket]
            words[COUNT_WORD + model.BUCKETS * owner + bucket] = status.counts[owner][bucket]
    return words


CONFIG_GROUPS = [
    (0, "WINDOW_BASE, EDGE_OFFSET, ROW_BASE, COL_BASE, MAP_BASE"),
    (5, "beats of pass one and two, expected lines, WINDOW_EDGES, ERR_WINDOW, ERR_KEEP, "
        "END_PASS ends pass one, END_PASS ends pass two, edges placed"),
    (14, "format marker"),
    (15, "no bank stall expected: no read meets a full write queue of its bank"),
    (16, "PASS1_EDGES of slices 0 to 7"),
    (24, "PASS2_EDGES of slices 0 to 7"),
    (32, "TOTAL of slices 0 to 7"),
    (BUCKETS_WORD, "bucket count (BUCKETS)"),
    (BUCKETS_WORD + 1, "unused"),
] + [(THRESH_WORD + model.BUCKETS * owner, f"THRESH[0..{model.BUCKETS - 2}] of slice {owner}, then one unused word")
     for owner in range(model.SLICES)] \
  + [(COUNT_WORD + model.BUCKETS * owner, f"COUNT[0..{model.BUCKETS - 1}] of slice {owner}")
     for owner in range(model.SLICES)]


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    result = image = None
    if case.pass1:
        result = model.run_window(case.config, case.pass1, case.pass2)
        image = model.memory_image(case.config, result)
        if max(len(case.pass1), len(case.pass2)) > MAX_BEATS or len(image) > MAX_LINES:
            raise ValueError(f"{case.name} is larger than the testbench arrays")

    words = config_words(case, result, len(image) if image else 0)
    starts = dict(CONFIG_GROUPS)
    with open(folder / "config.hex", "w") as out:
        out.write(header(case, "configuration and expected status, 32-bit words"))
        for index, word in enumerate(words):
            if index in starts:
                out.write(f"// {starts[index]}\n")
            out.write(f"{word & model.MASK32:08x}\n")

    if not case.pass1:
        return
    for number, beats in ((1, case.pass1), (2, case.pass2)):
        with open(folder / f"pass{number}.hex", "w") as out:
            out.write(header(case, f"pass {number} beats as {{tlast, tkeep, tdata}}"))
            out.writelines(beat_word(beat) + "\n" for beat in beats)
    with open(folder / "expect.hex", "w") as out:
        out.write(header(case, "expected lines as {lane owners, lane mask, line address, data}"))
        out.writelines(expect_word(address, image[address]) + "\n" for address in sorted(image))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for case in all_cases():
        folder = arguments.out / case.name
        if folder.exists():
            shutil.rmtree(folder)
        write_case(case, folder)
        print(f"{case.name:16s} {len(case.pass1):5d} + {len(case.pass2):5d} beats")


if __name__ == "__main__":
    main()
