#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Small routed DEFs for the spare check
# ----------------------------------------------------------------------

import argparse
import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_spares import CLOCK_PORTS, LEAF_SINKS, TIE_LOADS, TIES, Library, read_mix, read_settings  # noqa: E402
import spare_list  # noqa: E402

UNITS      = 1000
DIE        = (400.0, 600.0)
CORE_X     = 4.8
CORE_Y     = 7.56
ROW_HEIGHT = 3.78
SITE       = 0.48
ROWS       = 154
SITES      = 813
CLUSTER_ROW_WIDTH = 40.0

# Clusters with the clocks of their two flops. Cluster 0 lies in the
# south strip, so its flops take cfg_clk, and cluster 3 gives its second
# flop to cfg_clk. The 17 clk flops split into gates of 8 and 9.
CLUSTERS = [(80.0,  30.0,  ("cfg_clk", "cfg_clk")),
            (280.0, 250.0, ("clk", "clk")),
            (80.0,  450.0, ("clk", "clk")),
            (280.0, 130.0, ("clk", "cfg_clk")),
            (80.0,  250.0, ("clk", "clk")),
            (180.0, 520.0, ("clk", "clk")),
            (300.0, 520.0, ("clk", "clk")),
            (20.0,  140.0, ("clk", "clk")),
            (160.0, 360.0, ("clk", "clk")),
            (340.0, 480.0, ("clk", "clk"))]

# Spare clock gates stand by the clock entry, the tree's root nets feed
# them, and every eighth gate group has a scan enable buffer.
GATE_X             = 160.0
GATE_Y             = 24.0
GATE_PITCH         = 16.0
SCAN_ENABLE_FANOUT = 8
CLOCK_ROOTS        = {"clk": "clknet_0_clk", "cfg_clk": "cfg_clknet_0"}

# Logic flops with their place and clock leaf, in scan order
FLOPS = [("cfg_reg_0",         150.0, 60.0,  "cfg_clknet_0"),
         ("cfg_reg_1",         160.0, 64.0,  "cfg_clknet_0"),
         ("core_reg_0",        320.0, 300.0, "clknet_1_0_clk"),
         ("core_reg_1",        330.0, 304.0, "clknet_1_0_clk"),
         ("core_reg_2",        340.0, 308.0, "clknet_1_0_clk"),
         ("core_gated_0",      320.0, 320.0, "gclk_render"),
         ("core_gated_1",      330.0, 324.0, "gclk_render"),
         ("setup.phase[0]",    130.0, 480.0, "clknet_1_1_clk"),
         ("core_reg_4",        140.0, 484.0, "clknet_1_1_clk")]


class Design:
    def __init__(self):
        self.components = {}            # name: [cell, x, y, orientation]
        self.nets       = {}            # name: [use, [(instance, pin)]]
        self.ports      = {}            # name: (direction, x, y)

    def place(self, name, cell, x, y):
        row = max(0, min(ROWS - 1, round((y - CORE_Y) / ROW_HEIGHT)))
        site = max(0, min(SITES - 1, round((x - CORE_X) / SITE)))
        self.components[name] = [cell, round((CORE_X + site * SITE) * UNITS),
                                 round((CORE_Y + row * ROW_HEIGHT) * UNITS), "N" if row % 2 == 0 else "FS"]

    def connect(self, net, instance, pin, use="SIGNAL"):
        self.nets.setdefault(net, [use, []])[1].append((instance, pin))

    def port(self, name, direction, x, y, use="SIGNAL"):
        self.ports[name] = (direction, x, y)
        self.connect(name, "PIN", name, use)

    def remove(self, instance):
        del self.components[instance]
        for net in list(self.nets):
            self.nets[net][1] = [term for term in self.nets[net][1] if term[0] != instance]
            if not self.nets[net][1]:
                del self.nets[net]

    def move(self, instance, pin, net):
        for _, terms in self.nets.values():
            if (instance, pin) in terms:
                terms.remove((instance, pin))
        self.connect(net, instance, pin)

    def centre(self, name, library):
        cell, x, y, _ = self.components[name]
        width, height = library.sizes[cell]
        return (x / UNITS + width / 2, y / UNITS + height / 2)


# Regions by halving along the longer side, as the flow forms them
def region_split(points, limit):
    if len(points) <= limit:
        return [points]
    spread_x = max(point[1] for point in points) - min(point[1] for point in points)
    spread_y = max(point[2] for point in points) - min(point[2] for point in points)
    axis = 1 if spread_x >= spread_y else 2
    ordered = sorted(points, key=lambda point: point[axis])
    half = len(ordered) // 2
    return region_split(ordered[:half], limit) + region_split(ordered[half:], limit)


def middle(points):
    return (sum(point[1] for point in points) / len(points), sum(point[2] for point in points) / len(points))


# ======================================================================
# Good design
# ======================================================================

def build(library, mix, gate_flops):
    design = Design()

    # Clock trees
    design.port("clk", "INPUT", 200.0, 0.0, "CLOCK")
    design.place("clk_root_delay0", "sg13g2_buf_2", 205.0, 12.0)
    design.connect("clk", "clk_root_delay0", "A", "CLOCK")
    design.connect("clk_root_net", "clk_root_delay0", "X", "CLOCK")
    design.place("clkbuf_0_clk", "sg13g2_buf_8", 200.0, 20.0)
    design.connect("clk_root_net", "clkbuf_0_clk", "A", "CLOCK")
    design.connect("clknet_0_clk", "clkbuf_0_clk", "X", "CLOCK")
    design.place("clkbuf_1_0_clk", "sg13g2_buf_4", 290.0, 230.0)
    design.connect("clknet_0_clk", "clkbuf_1_0_clk", "A", "CLOCK")
    design.connect("clknet_1_0_clk", "clkbuf_1_0_clk", "X", "CLOCK")
    design.place("clkinv_0", "sg13g2_inv_4", 110.0, 420.0)
    design.connect("clknet_0_clk", "clkinv_0", "A", "CLOCK")
    design.connect("clknet_inv_0", "clkinv_0", "Y", "CLOCK")
    design.place("clkinv_1", "sg13g2_inv_4", 110.0, 430.0)
    design.connect("clknet_inv_0", "clkinv_1", "A", "CLOCK")
    design.connect("clknet_1_1_clk", "clkinv_1", "Y", "CLOCK")
    design.place("render_gate", "sg13g2_slgcp_1", 300.0, 290.0)
    design.connect("clknet_0_clk", "render_gate", "CLK", "CLOCK")
    design.connect("gclk_render", "render_gate", "GCLK", "CLOCK")
    design.port("cfg_clk", "INPUT", 210.0, 0.0, "CLOCK")
    design.place("cfg_clkbuf_0", "sg13g2_buf_4", 120.0, 50.0)
    design.connect("cfg_clk", "cfg_clkbuf_0", "A", "CLOCK")
    design.connect("cfg_clknet_0", "cfg_clkbuf_0", "X", "CLOCK")

    # Scan enable and reset
    design.port("scan_en", "INPUT", 190.0, 0.0)
    design.place("se_buf", "sg13g2_buf_4", 190.0, 16.0)
    design.connect("scan_en", "se_buf", "A")
    design.connect("scan_en_buf", "se_buf", "X")
    design.connect("scan_en_buf", "render_gate", "SCE")
    design.port("rst_n", "INPUT", 180.0, 0.0)
    design.place("rst_buf", "sg13g2_buf_4", 180.0, 16.0)
    design.connect("rst_n", "rst_buf", "A")
    design.connect("rst_buf_net", "rst_buf", "X")

    # Logic flops on one scan chain, each toggled by an inverter
    design.port("scan_in[0]", "INPUT", 170.0, 0.0)
    design.port("scan_out[0]", "OUTPUT", 230.0, 0.0)
    scan_net = "scan_in[0]"
    for name, x, y, leaf in FLOPS:
        base = name.replace(".", "_").replace("[", "_").replace("]", "")
        design.place(name, "sg13g2_sdfrbpq_1", x, y)
        design.place("inv_" + base, "sg13g2_inv_1", x, y + 8.0)
        design.connect(leaf, name, "CLK", "CLOCK")
        design.connect("scan_en_buf", name, "SCE")
        design.connect("rst_buf_net", name, "RESET_B")
        design.connect(scan_net, name, "SCD")
        design.connect("q_" + base, name, "Q")
        design.connect("q_" + base, "inv_" + base, "A")
        design.connect("d_" + base, "inv_" + base, "Y")
        design.connect("d_" + base, name, "D")
        scan_net = "q_" + base
        if name == "cfg_reg_1":
            design.place("scan_buf_0", "sg13g2_buf_1", 310.0, 280.0)
            design.connect(scan_net, "scan_buf_0", "A")
            design.connect("scan_net_0", "scan_buf_0", "X")
            scan_net = "scan_net_0"
    design.connect(scan_net, "PIN", "scan_out[0]")
    design.connect("q_core_reg_2", "render_gate", "GATE")

    # Output logic
    design.port("dem_out_tdata[0]", "OUTPUT", 399.0, 300.0)
    design.place("out_nand", "sg13g2_nand2_1", 350.0, 300.0)
    design.connect("q_core_reg_0", "out_nand", "A")
    design.connect("q_core_reg_1", "out_nand", "B")
    design.connect("dem_out_tdata[0]", "out_nand", "Y")

    # Fill and a macro, both outside the distance rule
    design.place("FILLER_0_0", "sg13g2_fill_2", 390.0, 590.0)
    design.place("FILLER_0_1", "sg13g2_decap_4", 392.0, 590.0)
    design.components["vertex.previous_row.macro"] = ["RM_IHPSG13_1P_256x32_c2_bm_bist", 250000, 420000, "N"]

    # Spare clusters
    need = {"tielo": 0, "tiehi": 0}
    for _, cell, count in mix:
        for _, level in library.tied_inputs(cell):
            need["tie" + level] += count
    flop_clocks = {}
    for cluster, (x0, y0, clocks) in enumerate(CLUSTERS):
        cells = [(function, index, cell) for function, cell, count in mix for index in range(count)]
        for kind in ("tielo", "tiehi"):
            cells += [(kind, index, TIES[kind][0]) for index in range(-(-need[kind] // TIE_LOADS))]
        x, y = x0, y0
        loads = {"lo": [], "hi": []}
        for function, index, cell in cells:
            name = "spare_c%03d_%s_%d" % (cluster, function, index)
            width = library.sizes[cell][0]
            if x + width > x0 + CLUSTER_ROW_WIDTH:
                x, y = x0, y + ROW_HEIGHT
            design.place(name, cell, x, y)
            x += width
            if function in TIES:
                level = TIES[function][2]
                design.connect("spare_c%03d_%s_%d" % (cluster, level, index), name, TIES[function][1])
                continue
            for pin, level in library.tied_inputs(cell):
                loads[level].append((name, pin))
            if library.direction(cell, "CLK") == "INPUT":
                flop_clocks[name] = clocks[index]
        for level, terms in loads.items():
            for position, (name, pin) in enumerate(terms):
                design.connect("spare_c%03d_%s_%d" % (cluster, level, position // TIE_LOADS), name, pin)

    # A dangling net on a spare output, as the router may leave one
    design.connect("spare_c000_open_0", "spare_c000_buf4_0", "X")

    # Spare clock gates, one for each region of at most gate_flops flops
    regions = []
    for port in CLOCK_PORTS:
        points = [(name, *design.centre(name, library)) for name in sorted(flop_clocks) if flop_clocks[name] == port]
        regions += [(port, region) for region in region_split(points, gate_flops)]
    se_net = None
    for index, (port, region) in enumerate(regions):
        prefix = "spare_g%02d" % index
        x = GATE_X + index * GATE_PITCH
        design.place(prefix + "_cgate_0", "sg13g2_slgcp_1", x, GATE_Y)
        design.place(prefix + "_tielo_0", "sg13g2_tielo", x + library.sizes["sg13g2_slgcp_1"][0], GATE_Y)
        design.place(prefix + "_tiehi_0", "sg13g2_tiehi", x + library.sizes["sg13g2_slgcp_1"][0]
                     + library.sizes["sg13g2_tielo"][0], GATE_Y)
        design.connect(prefix + "_lo_0", prefix + "_tielo_0", "L_LO")
        design.connect(prefix + "_lo_0", prefix + "_cgate_0", "GATE")
        design.connect(prefix + "_hi_0", prefix + "_tiehi_0", "L_HI")
        if index % SCAN_ENABLE_FANOUT == 0:
            se_net = prefix + "_se_0"
            design.place(prefix + "_sebuf_0", "sg13g2_buf_4", x, GATE_Y + ROW_HEIGHT)
            design.connect("scan_en", prefix + "_sebuf_0", "A")
            design.connect(se_net, prefix + "_sebuf_0", "X")
        design.connect(se_net, prefix + "_cgate_0", "SCE")
        design.connect(CLOCK_ROOTS[port], prefix + "_cgate_0", "CLK", "CLOCK")
        design.connect(prefix + "_gclk", prefix + "_cgate_0", "GCLK", "CLOCK")

        # Branch as the tree builder leaves it, a root buffer where the
        # region needs more than one leaf
        leaves = region_split(region, LEAF_SINKS)
        source = prefix + "_gclk"
        if len(leaves) > 1:
            design.place("clkbuf_0_%s_gclk" % prefix, "sg13g2_buf_8", *middle(region))
            design.connect(source, "clkbuf_0_%s_gclk" % prefix, "A", "CLOCK")
            source = "clknet_0_%s_gclk" % prefix
            design.connect(source, "clkbuf_0_%s_gclk" % prefix, "X", "CLOCK")
        for number, leaf in enumerate(leaves):
            buffer = "clkbuf_leaf_%d_%s_gclk" % (number, prefix)
            design.place(buffer, "sg13g2_buf_4", *middle(leaf))
            design.connect(source, buffer, "A", "CLOCK")
            design.connect("clknet_leaf_%d_%s_gclk" % (number, prefix), buffer, "X", "CLOCK")
            for name, _, _ in leaf:
                design.connect("clknet_leaf_%d_%s_gclk" % (number, prefix), name, "CLK", "CLOCK")
    return design


# ======================================================================
# Bad cases
# ======================================================================

def cluster_removed(design):
    for name in [name for name in design.components if name.startswith("spare_c001_")]:
        design.remove(name)


def output_loaded(design):
    design.move("inv_core_reg_4", "A", "spare_c002_out_0")
    design.connect("spare_c002_out_0", "spare_c002_nand2_0", "Y")


def gated_leaf(design):
    design.move("spare_c001_flop_1", "CLK", "gclk_render")


def running_leaf(design):
    design.move("spare_c002_flop_0", "CLK", "clknet_1_1_clk")


def tie_nine(design):
    name, pin = design.nets["spare_c001_lo_1"][1][-1]
    design.move(name, pin, "spare_c001_lo_0")


def gate_tied_high(design):
    design.move("spare_g01_cgate_0", "GATE", "spare_g01_hi_0")


# The leaf of the 8 flops of gate 0 joins the branch of gate 1's 9.
def gate_seventeen(design):
    design.move("clkbuf_leaf_0_spare_g00_gclk", "A", "clknet_0_spare_g01_gclk")


# A metal-only change in cluster 2: a spare buffer carries a start pulse
# to a spare OR2 and its antenna diode, and the OR2 drives the flop's
# data pin in place of its toggle inverter.
ECO_CHANGES = [("net", "eco_start_0"),
               ("net", "eco_phase_d"),
               ("pin", "spare_c002_buf4_0",  "A", "q_core_reg_4"),
               ("pin", "spare_c002_buf4_0",  "X", "eco_start_0"),
               ("pin", "spare_c002_or2_0",   "A", "d_setup_phase_0"),
               ("pin", "spare_c002_or2_0",   "B", "eco_start_0"),
               ("pin", "spare_c002_or2_0",   "X", "eco_phase_d"),
               ("pin", "spare_c002_diode_0", "A", "eco_start_0"),
               ("pin", "setup.phase[0]",     "D", "eco_phase_d")]

# A spare flop of cluster 1 delays one input of the output NAND, and its
# gate opens onto its own tie-high net.
ECO_OPENED = [("net", "eco_delayed_q"),
              ("pin", "spare_c001_flop_0", "D",    "q_core_reg_1"),
              ("pin", "spare_c001_flop_0", "Q",    "eco_delayed_q"),
              ("pin", "out_nand",          "B",    "eco_delayed_q"),
              ("pin", "spare_g00_cgate_0", "GATE", "spare_g00_hi_0")]

# The same change with the gate on the render group's enable
ECO_UNIT_ENABLE = ECO_OPENED[:-1] + [("pin", "spare_g00_cgate_0", "GATE", "q_core_reg_2")]


def eco(changes):
    def change(design):
        for entry in changes:
            if entry[0] == "pin":
                design.move(*entry[1:])
    return change


def eco_unlisted(design):
    eco(ECO_CHANGES)(design)
    design.move("spare_c001_inv_0", "A", "q_core_reg_0")


CASES = [("good",            "Spare pool that passes every item",            None),
         ("cluster_removed", "Spare pool with cluster 1 removed",            cluster_removed),
         ("output_loaded",   "Spare NAND2 output driving a logic input",     output_loaded),
         ("gated_leaf",      "Spare flop clocked behind a unit clock gate",  gated_leaf),
         ("running_leaf",    "Spare flop on a running clk leaf",             running_leaf),
         ("tie_nine",        "Tie-low net with nine loads",                  tie_nine),
         ("gate_tied_high",  "Spare gate opened without a change list",      gate_tied_high),
         ("gate_seventeen",  "Spare gate serving 17 flops",                  gate_seventeen),
         ("eco_used",        "Spares used as eco_changes.txt lists",         eco(ECO_CHANGES)),
         ("eco_unlisted",    "Also a spare inverter used but not listed",    eco_unlisted),
         ("eco_opened",      "Spare flop used, its gate opened",             eco(ECO_OPENED)),
         ("eco_unit_enable", "Spare flop used, its gate on a unit enable",   eco(ECO_UNIT_ENABLE))]

CHANGE_LISTS = [("eco_changes.txt",             "eco_used",        ECO_CHANGES),
                ("eco_opened_changes.txt",      "eco_opened",      ECO_OPENED),
                ("eco_unit_enable_changes.txt", "eco_unit_enable", ECO_UNIT_ENABLE)]


# ======================================================================
# DEF writer
# ======================================================================

# Port nets keep their bus bits, and other names escape them.
def escape(name, design):
    return name if name in design.ports else name.replace("[", "\\[").replace("]", "\\]")


def write_def(design, path, description):
    lines = ["# " + "-" * 70,
             "# %-16s  %s" % (os.path.basename(path), description),
             "# " + "-" * 70,
             "# Generated by tests/cases/spares/make_cases.py; do not edit",
             "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;',
             "DESIGN arawana_pir ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (DIE[0] * UNITS, DIE[1] * UNITS)]
    for row in range(ROWS):
        lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;" % (
            row, round(CORE_X * UNITS), round((CORE_Y + row * ROW_HEIGHT) * UNITS),
            "N" if row % 2 == 0 else "FS", SITES, round(SITE * UNITS)))

    lines.append("COMPONENTS %d ;" % len(design.components))
    for name in sorted(design.components):
        cell, x, y, orientation = design.components[name]
        status = "FIXED" if name.startswith("spare_") or cell.startswith("RM_") else "PLACED"
        source = " + SOURCE DIST" if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") else ""
        lines.append("    - %s %s%s + %s ( %d %d ) %s ;" % (escape(name, design), cell, source, status, x, y, orientation))
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % len(design.ports))
    for name in sorted(design.ports):
        direction, x, y = design.ports[name]
        lines.append("    - %s + NET %s + DIRECTION %s + USE %s" % (
            name, name, direction, "CLOCK" if name.endswith("clk") else "SIGNAL"))
        lines.append("      + PORT")
        lines.append("        + LAYER Metal2 ( -100 0 ) ( 100 400 )")
        lines.append("        + PLACED ( %d %d ) N ;" % (x * UNITS, y * UNITS))
    lines.append("END PINS")

    lines.append("NETS %d ;" % len(design.nets))
    for net in sorted(design.nets):
        use, terms = design.nets[net]
        words = ["( %s %s )" % (instance if instance == "PIN" else escape(instance, design), pin) for instance, pin in terms]
        first = "    - %s %s" % (escape(net, design), " ".join(words[:7]))
        lines.append(first.rstrip())
        for start in range(7, len(words), 7):
            lines.append("      " + " ".join(words[start:start + 7]))
        places = [design.components[instance][1:3] for instance, _ in terms if instance != "PIN"]
        if len(places) < 2:
            lines[-1] += " + USE %s ;" % use
            continue
        lines[-1] += " + USE %s" % use
        (x1, y1), (x2, y2) = places[0], places[-1]
        lines.append("      + ROUTED Metal2 ( %d %d ) ( * %d )" % (x1, y1, y2))
        lines.append("      NEW Metal3 ( %d %d ) ( %d * )" % (x1, y2, x2))
        lines.append("      NEW Metal2 ( %d %d ) RECT ( -100 45 100 565 )" % (x2, y2))
        lines.append("      NEW Metal2 ( %d %d ) Via2_YX ;" % (x2, y2))
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def write_changes(path, case, changes):
    lines = ["# " + "-" * 70,
             "# %-16s  Change list of the %s case" % (os.path.basename(path), case),
             "# " + "-" * 70,
             "# Generated by tests/cases/spares/make_cases.py; do not edit",
             "# kind  instance            pin  net"]
    for change in changes:
        lines.append("  ".join("%-18s" % word if position == 1 else "%-4s" % word
                               for position, word in enumerate(change)).rstrip())
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Write the spare check's cases.")
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--mix", default=os.path.join(ROOT, "flow", "spare_mix.txt"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--lef", default=os.path.join(platform, "sg13g2_stdcell.lef"))
    args = parser.parse_args()

    library = Library(args.lef)
    mix = read_mix(args.mix)
    settings = read_settings(args.settings)
    if not settings.get("spare_gate_flops", "").isdigit():
        sys.exit("make_cases: %s sets no spare_gate_flops" % args.settings)
    good = build(library, mix, int(settings["spare_gate_flops"]))
    os.makedirs(args.out, exist_ok=True)
    for name, description, change in CASES:
        design = copy.deepcopy(good)
        if change:
            change(design)
        write_def(design, os.path.join(args.out, name + ".def"), description)
    spare_list.write(os.path.join(args.out, "good.def"), os.path.join(args.out, "spares.csv"), args.lef, args.mix)
    for name, case, changes in CHANGE_LISTS:
        write_changes(os.path.join(args.out, name), case, changes)


if __name__ == "__main__":
    main()
