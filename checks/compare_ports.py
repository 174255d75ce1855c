#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_ports.py    Port records of two RTL versions compared
# ----------------------------------------------------------------------

import argparse
import bisect
import os
import sys

# ======================================================================
# Record layout
# ======================================================================

# Chained ports, as the recorder packs them (bit offsets of 55-bit words)
CHAIN_INPUTS = [
    ("rst_n", 54, 1), ("dem_out_tready", 53, 1), ("ro_out_tready", 52, 1),
    ("dem_in_tvalid", 51, 1), ("dem_in_tlast", 50, 1), ("dem_in_tdata", 18, 32),
    ("ro_in_tvalid", 17, 1), ("ro_in_tlast", 16, 1), ("ro_in_tdata", 0, 16),
]
CHAIN_OUTPUTS = [
    ("dem_in_tready", 54, 1), ("ro_in_tready", 53, 1),
    ("dem_out_tvalid", 51, 1), ("dem_out_tlast", 50, 1), ("dem_out_tdata", 18, 32),
    ("ro_out_tvalid", 17, 1), ("ro_out_tlast", 16, 1), ("ro_out_tdata", 0, 16),
]
OTHER_INPUTS = [
    ("cfg_rst_n", 74, 1), ("cfg_awvalid", 73, 1), ("cfg_awaddr", 61, 12), ("cfg_wvalid", 60, 1),
    ("cfg_wdata", 28, 32), ("cfg_wstrb", 24, 4), ("cfg_bready", 23, 1), ("cfg_arvalid", 22, 1),
    ("cfg_araddr", 10, 12), ("cfg_rready", 9, 1), ("scan_en", 8, 1), ("scan_in", 0, 8),
]

# Registers that change by themselves while a command runs. Polling reads
# of them are compared by the last value and by the OR of every value.
VOLATILE = {0x008: "STATUS", 0x00C: "IRQ_STATUS", 0x090: "QUEUE_LEVEL", 0x098: "TRIANGLES"}
SUMMED = {0x008, 0x00C}

# Progress counters read while the last STATUS read showed RENDER_BUSY
# count posts and triangles at a moment that follows the internal timing,
# so such reads are compared by address and order only, and their values
# are noted.
STATUS = 0x008
RENDER_BUSY = 1 << 1
PROGRESS = {0x090, 0x098}

# A readout word with FRAME_ERR set belongs to an invalid frame, whose
# shades depend on how far the render had come when it was stopped.
FRAME_ERR = 1 << 13
SHADE = 0xFFF


def field(word, offset, width):
    return (word >> offset) & ((1 << width) - 1)


def judged_word(word):
    """Readout word with the shade of an invalid frame left out."""
    return word & ~SHADE if word & FRAME_ERR else word


def judged_outputs(outputs):
    return (outputs & ~SHADE) if field(outputs, 17, 1) and outputs & FRAME_ERR else outputs


def changed_fields(word, layout, other):
    return ", ".join(name for name, offset, width in layout if field(word, offset, width) != field(other, offset, width))


def describe(word, layout, other):
    """The fields in which word and other differ, as name value/other."""
    parts = []
    for name, offset, width in layout:
        mine = field(word, offset, width)
        theirs = field(other, offset, width)
        if mine != theirs:
            digits = (width + 3) // 4
            parts.append("%s %0*x, release %0*x" % (name, digits, mine, digits, theirs))
    return "; ".join(parts)


# ======================================================================
# Reading a record
# ======================================================================

class RecordError(Exception):
    pass


class Record:
    def __init__(self):
        self.chain = []
        self.other = []
        self.scan = []
        self.resets = []
        self.axi = []
        self.irq = []
        self.end = None


def read_record(path):
    record = Record()
    formats = {
        "C": (16, 16), "A": (16,), "S": (16,), "R": (10, 10), "I": (10,),
        "AW": (16,), "W": (16, 16), "B": (10,), "AR": (16,), "RD": (16, 10),
    }
    try:
        source = open(path)
    except OSError as error:
        raise RecordError("no record (%s)" % error.strerror)
    with source:
        first = source.readline().split()
        if first != ["BEGIN", "arawana_pir"]:
            raise RecordError("record %s does not begin with its header" % path)
        last_edge = 0
        for number, line in enumerate(source, start=2):
            words = line.split()
            try:
                kind = words[0]
                edge = int(words[1])
                if kind == "END":
                    if len(words) != 2:
                        raise ValueError
                    record.end = edge
                    continue
                if record.end is not None or kind not in formats or len(words) != 2 + len(formats[kind]):
                    raise ValueError
                values = tuple(int(word, base) for word, base in zip(words[2:], formats[kind]))
            except (IndexError, ValueError):
                raise RecordError("unparsed line %d of %s: %r" % (number, path, line.rstrip()))
            if edge < last_edge:
                raise RecordError("line %d of %s goes back in time" % (number, path))
            last_edge = edge
            if kind == "C":
                record.chain.append((edge,) + values)
            elif kind == "A":
                record.other.append((edge, values[0]))
            elif kind == "S":
                record.scan.append((edge, values[0]))
            elif kind == "R":
                record.resets.append((edge,) + values)
                record.axi.append((edge, "R") + values)
            elif kind == "I":
                record.irq.append((edge, values[0]))
            else:
                record.axi.append((edge, kind) + values)
    if record.end is None:
        raise RecordError("record ends without its END line, so the run did not finish")
    record.start = reset_end(record)
    if record.start is None:
        raise RecordError("record shows no reset of both domains, so no output can be judged")
    return record


def bench_verdict(path, finished="BENCH PASS"):
    try:
        with open(path, errors="replace") as source:
            lines = [line.strip() for line in source]
    except OSError:
        return "no log"
    verdicts = [line for line in lines if line in (finished, "BENCH FAIL")]
    if not verdicts:
        return "no verdict"
    return verdicts[-1]


# ======================================================================
# Transactions
# ======================================================================

def transactions(record):
    """Writes, reads and interrupt rises of the configuration port.

    A write is its address and data halves in order, and its response.
    Each read carries the number of writes whose request was complete
    before its address was taken, which places it between writes.
    """
    writes = []
    write_edges = []
    reads = []
    open_addresses = []
    open_data = []
    waiting_writes = []
    waiting_reads = []
    state = (1, 1)
    discard_edge = -1

    def flush(outcome):
        for item in waiting_writes:
            item["outcome"] = outcome
        for item in waiting_reads:
            item["outcome"] = outcome
        waiting_writes.clear()
        waiting_reads.clear()

    # Writes by the edge of their request, for counting those before a read
    def add_write(item):
        writes.append(item)
        bisect.insort(write_edges, item["edge"])

    def pair_write(edge):
        while open_addresses and open_data:
            address_edge, address = open_addresses.pop(0)
            data_edge, data, strobes = open_data.pop(0)
            item = {"address": address, "data": data, "strobes": strobes, "edge": max(address_edge, data_edge),
                    "outcome": None}
            add_write(item)
            if discard_edge in (address_edge, data_edge):
                item["outcome"] = "discarded"
            else:
                waiting_writes.append(item)

    for event in record.axi:
        edge, kind = event[0], event[1]
        if kind == "R":
            new_state = (event[2], event[3])
            if state == (1, 1) and new_state != (1, 1):
                discard_edge = edge
            if state[1] == 1 and new_state[1] == 0:
                flush("no response, cfg_rst_n")
                for address_edge, address in open_addresses:
                    add_write({"address": address, "data": None, "strobes": None, "edge": address_edge,
                               "outcome": "address half only"})
                for data_edge, data, strobes in open_data:
                    add_write({"address": None, "data": data, "strobes": strobes, "edge": data_edge,
                               "outcome": "data half only"})
                open_addresses.clear()
                open_data.clear()
            state = new_state
        elif kind == "AW":
            open_addresses.append((edge, event[2]))
            pair_write(edge)
        elif kind == "W":
            open_data.append((edge, event[2], event[3]))
            pair_write(edge)
        elif kind == "B":
            if waiting_writes:
                waiting_writes.pop(0)["outcome"] = "resp %d" % event[2]
            else:
                add_write({"address": None, "data": None, "strobes": None, "edge": edge,
                           "outcome": "response without request"})
        elif kind == "AR":
            complete = bisect.bisect_left(write_edges, edge)
            item = {"address": event[2], "data": None, "place": complete, "outcome": None}
            reads.append(item)
            if edge == discard_edge:
                item["outcome"] = "discarded"
            else:
                waiting_reads.append(item)
        elif kind == "RD":
            if waiting_reads:
                item = waiting_reads.pop(0)
                item["data"] = event[2]
                item["outcome"] = "resp %d" % event[3]
            else:
                reads.append({"address": None, "data": event[2], "place": len(writes),
                              "outcome": "response without request"})
    flush("no response")

    rises = []
    level = 0
    for edge, value in clipped(record.irq, record.start):
        if value and not level:
            rises.append(bisect.bisect_left(write_edges, edge))
        level = value
    return writes, reads, rises


def write_text(item):
    address = "---" if item["address"] is None else "%03x" % item["address"]
    data = "--------" if item["data"] is None else "%08x/%x" % (item["data"], item["strobes"])
    return "%s %s %s" % (address, data, item["outcome"])


def read_key(item):
    return (item["address"], item["data"], item["outcome"], item["place"])


def polled_reads(reads, in_pass=None):
    """Reads with every volatile register's polls between two writes summed."""
    stretches = {}
    busy = False
    for item in reads:
        stretch = stretches.setdefault(item["place"], {"fixed": [], "polled": {}, "in_pass": []})
        if item["address"] == STATUS and item["outcome"] == "resp 0":
            busy = bool(item["data"] & RENDER_BUSY)
        if busy and item["address"] in PROGRESS and item["outcome"] == "resp 0":
            stretch["in_pass"].append(item["address"])
            if in_pass is not None:
                in_pass.append((item["place"], VOLATILE[item["address"]], item["data"]))
            continue
        if item["address"] in VOLATILE and item["outcome"] == "resp 0":
            _, combined = stretch["polled"].get(item["address"], (None, 0))
            if item["address"] in SUMMED:
                combined |= item["data"]
            stretch["polled"][item["address"]] = (item["data"], combined)
        else:
            stretch["fixed"].append((item["address"], item["data"], item["outcome"]))
    return stretches


# ======================================================================
# Chains
# ======================================================================

def first_difference(current, release):
    """First edge at which two change lists hold different values."""
    edges = sorted({entry[0] for entry in current} | {entry[0] for entry in release})
    index_current = index_release = 0
    value_current = value_release = None
    for edge in edges:
        while index_current < len(current) and current[index_current][0] <= edge:
            value_current = current[index_current][1]
            index_current += 1
        while index_release < len(release) and release[index_release][0] <= edge:
            value_release = release[index_release][1]
            index_release += 1
        if value_current != value_release:
            return edge, value_current, value_release
    return None


def reset_end(record):
    """First edge after both resets were sampled low together and released."""
    both_low = False
    for edge, core, configuration in record.resets:
        if not core and not configuration:
            both_low = True
        elif both_low and core and configuration:
            return edge
    return None


def clipped(changes, start):
    """Change list that holds its value at start from there on."""
    before = [entry for entry in changes if entry[0] <= start]
    after = [entry for entry in changes if entry[0] > start]
    if not before:
        return after
    return [(start,) + tuple(before[-1][1:])] + after


def east_beats(record):
    """Beats taken at the east ports, each chain in order.

    A reset of clk ends the readout window that it cuts, shown by None.
    """
    posts = []
    pixels = []
    for index, entry in enumerate(record.chain):
        edge, inputs, outputs = entry
        stop = record.chain[index + 1][0] if index + 1 < len(record.chain) else record.end + 1
        cycles = stop - edge
        if not field(inputs, 54, 1) and pixels and pixels[-1] is not None:
            pixels.append(None)
        if field(outputs, 51, 1) and field(inputs, 53, 1):
            posts.extend([(field(outputs, 18, 32), field(outputs, 50, 1))] * cycles)
        if field(outputs, 17, 1) and field(inputs, 52, 1):
            pixels.extend([(field(outputs, 0, 16), field(outputs, 16, 1))] * cycles)
    return posts, pixels


def windows_of(pixels):
    windows = []
    current = []
    for beat in pixels:
        if beat is None:
            if current:
                windows.append(current)
            current = []
            continue
        current.append(beat[0])
        if beat[1]:
            windows.append(current)
            current = []
    if current:
        windows.append(current)
    return windows


# ======================================================================
# Comparison of one run
# ======================================================================

def compare_run(current, release):
    """Differences of one run, the notes for its line and its counts."""
    differences = []
    notes = []

    # Chained ports, cycle by cycle while every input of the block agrees.
    # Outputs come from registers, so an output that differs at the first
    # edge at which an input differs was already decided by equal inputs.
    chain_inputs = first_difference([(entry[0], entry[1]) for entry in current.chain],
                                    [(entry[0], entry[1]) for entry in release.chain])
    other_inputs = first_difference(current.other, release.other)
    chain_outputs = first_difference(
        clipped([(entry[0], judged_outputs(entry[2])) for entry in current.chain], current.start),
        clipped([(entry[0], judged_outputs(entry[2])) for entry in release.chain], release.start))
    parted = [item for item in (chain_inputs, other_inputs) if item]
    parted_edge = min(item[0] for item in parted) if parted else None
    if chain_outputs and (parted_edge is None or chain_outputs[0] <= parted_edge):
        edge, mine, theirs = chain_outputs
        differences.append("chains at edge %d, after equal inputs: %s" % (edge, describe(mine, CHAIN_OUTPUTS, theirs)))
    if parted:
        if chain_inputs and chain_inputs[0] == parted_edge:
            text = changed_fields(chain_inputs[1], CHAIN_INPUTS, chain_inputs[2])
        else:
            text = changed_fields(other_inputs[1], OTHER_INPUTS, other_inputs[2])
        notes.append("the bench drives otherwise from edge %d (%s)" % (parted_edge, text))
    if current.end != release.end:
        notes.append("ends at edge %d, release %d" % (current.end, release.end))

    # Chained streams as beats, which also holds after the stimulus differs
    posts, pixels = east_beats(current)
    release_posts, release_pixels = east_beats(release)
    if posts != release_posts:
        index = next((i for i, (a, b) in enumerate(zip(posts, release_posts)) if a != b), min(len(posts), len(release_posts)))
        differences.append("post chain: %d east beats, release %d, first difference at beat %d"
                           % (len(posts), len(release_posts), index))
    windows = windows_of(pixels)
    release_windows = windows_of(release_pixels)
    if len(windows) != len(release_windows):
        differences.append("readout: %d windows, release %d" % (len(windows), len(release_windows)))
    invalid_shades = 0
    for number, (mine, theirs) in enumerate(zip(windows, release_windows)):
        if mine == theirs:
            continue
        invalid_shades += sum(1 for a, b in zip(mine, theirs) if a != b and judged_word(a) == judged_word(b))
        mine = [judged_word(word) for word in mine]
        theirs = [judged_word(word) for word in theirs]
        if mine == theirs:
            continue
        wrong = sum(1 for a, b in zip(mine, theirs) if a != b) + abs(len(mine) - len(theirs))
        first = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
        detail = ""
        if first < min(len(mine), len(theirs)):
            detail = ", first at pixel %d: %04x, release %04x" % (first, mine[first], theirs[first])
        differences.append("readout window %d: %d of %d words differ%s" % (number, wrong, len(theirs), detail))

    if invalid_shades:
        notes.append("%d shade%s of invalid frames differ" % (invalid_shades, "" if invalid_shades == 1 else "s"))

    # Configuration port by transaction and order
    writes, reads, rises = transactions(current)
    release_writes, release_reads, release_rises = transactions(release)
    write_texts = [write_text(item) for item in writes]
    release_write_texts = [write_text(item) for item in release_writes]
    if write_texts != release_write_texts:
        index = next((i for i, (a, b) in enumerate(zip(write_texts, release_write_texts)) if a != b),
                     min(len(write_texts), len(release_write_texts)))
        mine = write_texts[index] if index < len(write_texts) else "none"
        theirs = release_write_texts[index] if index < len(release_write_texts) else "none"
        differences.append("AXI writes: %d, release %d, write %d is %s, release %s"
                           % (len(writes), len(release_writes), index, mine, theirs))

    exact_reads = [read_key(item) for item in reads] == [read_key(item) for item in release_reads]
    if not exact_reads:
        progress = []
        release_progress = []
        stretches = polled_reads(reads, progress)
        release_stretches = polled_reads(release_reads, release_progress)
        if stretches != release_stretches:
            differences.append("AXI reads: " + read_difference(stretches, release_stretches))
        else:
            notes.append("polls differ in count, not in outcome")
            moved = [(mine, theirs) for mine, theirs in zip(progress, release_progress) if mine != theirs]
            if moved:
                mine, theirs = moved[0]
                notes.append("%d progress read%s during a pass differ, first after write %d: %s %d, release %d"
                             % (len(moved), "" if len(moved) == 1 else "s", mine[0], mine[1], mine[2], theirs[2]))

    if rises != release_rises:
        differences.append("cfg_irq: rises after writes %s, release %s" % (short_list(rises), short_list(release_rises)))

    scan = [value for edge, value in clipped(current.scan, current.start)]
    release_scan = [value for edge, value in clipped(release.scan, release.start)]
    if scan != release_scan:
        differences.append("scan_out: values %s, release %s" % (short_list(scan), short_list(release_scan)))

    counts = "%d posts, %d windows, %d writes, %d reads, %d irq" % (
        len(posts), len(windows), len(writes), len(reads), len(rises))
    raw_outputs = first_difference(clipped([(entry[0], entry[2]) for entry in current.chain], current.start),
                                   clipped([(entry[0], entry[2]) for entry in release.chain], release.start))
    identical = (chain_inputs is None and other_inputs is None and raw_outputs is None
                 and current.axi == release.axi and current.end == release.end
                 and clipped(current.irq, current.start) == clipped(release.irq, release.start)
                 and clipped(current.scan, current.start) == clipped(release.scan, release.start))
    return differences, notes, counts, identical


def read_difference(stretches, release_stretches):
    for place in sorted(set(stretches) | set(release_stretches)):
        mine = stretches.get(place)
        theirs = release_stretches.get(place)
        if mine == theirs:
            continue
        if mine is None or theirs is None:
            return "reads after write %d only in %s" % (place, "the release" if mine is None else "this version")
        if mine["in_pass"] != theirs["in_pass"]:
            return "after write %d, %d progress reads during a pass, release %d" % (
                place, len(mine["in_pass"]), len(theirs["in_pass"]))
        for index, (a, b) in enumerate(zip(mine["fixed"], theirs["fixed"])):
            if a != b:
                return "after write %d, read %d of a fixed register is %s, release %s" % (
                    place, index, fixed_text(a), fixed_text(b))
        if len(mine["fixed"]) != len(theirs["fixed"]):
            return "after write %d, %d reads of fixed registers, release %d" % (
                place, len(mine["fixed"]), len(theirs["fixed"]))
        for address in sorted(set(mine["polled"]) | set(theirs["polled"])):
            a = mine["polled"].get(address)
            b = theirs["polled"].get(address)
            if a != b:
                return "after write %d, polls of %s end at %s (OR %s), release %s (OR %s)" % (
                    place, VOLATILE[address], hex_or_none(a, 0), hex_or_none(a, 1),
                    hex_or_none(b, 0), hex_or_none(b, 1))
    return "differ"


def fixed_text(item):
    address, data, outcome = item
    return "%s %s %s" % ("---" if address is None else "%03x" % address,
                         "--------" if data is None else "%08x" % data, outcome)


def hex_or_none(pair, index):
    return "none" if pair is None else "%08x" % pair[index]


def short_list(values):
    if len(values) > 8:
        return "[%s, ... %d in all]" % (", ".join(str(value) for value in values[:8]), len(values))
    return "[%s]" % ", ".join(str(value) for value in values)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="folder with RUN.rec and RUN.log of the release RTL")
    parser.add_argument("current", help="folder with RUN.rec and RUN.log of the RTL under test")
    parser.add_argument("--runs", required=True, help="run names, separated by spaces or commas")
    parser.add_argument("--finished", default="BENCH PASS", help="line that a run prints when it ends well")
    parser.add_argument("--reference", default="release", help="name of the first version in the report")
    args = parser.parse_args()

    # The report names the first version by the given name
    def named(text):
        return text.replace("release", args.reference)

    runs = args.runs.replace(",", " ").split()
    if not runs:
        sys.exit("COMPARE FAIL  no runs named")

    width = max(len(run) for run in runs)
    failed = 0
    for run in runs:
        problems = []
        records = {}
        for label, folder in (("release", args.release), ("current", args.current)):
            verdict = bench_verdict(os.path.join(folder, run + ".log"), args.finished)
            if verdict != args.finished:
                problems.append("%s bench: %s" % (label, verdict))
            try:
                records[label] = read_record(os.path.join(folder, run + ".rec"))
            except RecordError as error:
                problems.append("%s: %s" % (label, error))
        notes = []
        counts = ""
        if len(records) == 2:
            differences, notes, counts, identical = compare_run(records["current"], records["release"])
            problems.extend(differences)
        if problems:
            failed += 1
            print(named("%-*s  FAIL  %s" % (width, run, " | ".join(problems))))
            for note in notes:
                print(named("%-*s        note: %s" % (width, "", note)))
        else:
            if identical:
                verdict = "identical in every cycle"
            else:
                verdict = "equal as judged, " + (", ".join(notes) or "configuration port timing differs")
            print(named("%-*s  PASS  %s; %s" % (width, run, counts, verdict)))

    print()
    if failed:
        print(named("COMPARE FAIL  %d of %d runs fail the comparison with the release RTL" % (failed, len(runs))))
        sys.exit(1)
    print(named("COMPARE PASS  %d runs match the release RTL at every port" % len(runs)))


if __name__ == "__main__":
    main()
