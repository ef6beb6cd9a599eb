#!/usr/bin/env python3

import argparse
import pathlib
import re

LANES = 8
CHAINS = 8
WIDTH = 6
KIT = "_ASAP7_75t_R"


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []

    def port(self, direction, name, width=0):
        self.ports.append((direction, name, width))

    def cell(self, master, name, pins):
        self.instances.append((master, name, pins))

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(p[1] for p in self.ports)});"]
        for direction, name, width in self.ports:
            bus = f"[{width - 1}:0] " if width else ""
            lines.append(f"  {direction} {bus}{name};")
        port_names = {p[1] for p in self.ports}
        nets = {net for _, _, pins in self.instances for net in pins.values() if net and not constant(net)}
        for net in sorted(nets):
            if net.split("[")[0] not in port_names:
                lines.append(f"  wire {escape(net)};")
        for master, name, pins in self.instances:
            lines.append(f"  {master} {escape(name)} ({', '.join(connections(pins))});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def connections(pins):
    """Bits of a module port are joined into one concatenation, most significant first."""
    buses = {}
    for pin, net in pins.items():
        if "[" in pin:
            base, bit = pin[:-1].split("[")
            buses.setdefault(base, {})[int(bit)] = net
        else:
            yield f".{pin}({escape(net) if net else ''})"
    for base, bits in buses.items():
        yield f".{base}({{{', '.join(escape(bits[b]) for b in sorted(bits, reverse=True))}}})"


def constant(name):
    return re.fullmatch(r"1'b[01]", name) is not None


def escape(name):
    if constant(name):
        return name
    if all(c.isalnum() or c == "_" for c in name):
        return name
    if "/" not in name and name.count("[") == 1 and name.endswith("]"):
        return name
    return "\\" + name + " "


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
MODULE_OUTPUTS = {"dsk_wptr_gray", "scan_out", "smp_valid"}


def spef(netlist, slow_nets, left_out=()):
    """One lumped RC a net; the nets in slow_nets get (ohm, fF) of their own, and those in left_out none."""
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{netlist.name}"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "make_fixtures.py"', '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    port_directions = {}
    for direction, name, width in netlist.ports:
        for bit in (range(width) if width else [None]):
            port_directions[name if bit is None else f"{name}[{bit}]"] = direction
    members = {}
    for master, name, pins in netlist.instances:
        for pin, net in pins.items():
            if net and not constant(net):
                members.setdefault(net, []).append((name, pin, master))
    for net, joined in sorted(members.items()):
        if net in left_out:
            continue
        ohm, cap = slow_nets.get(net, (20.0, 0.5))
        driver = None
        entries = []
        if net in port_directions:
            entries.append(f"*P {net} {'I' if port_directions[net] == 'input' else 'O'}")
            if port_directions[net] == "input":
                driver = net
        for inst, pin, master in joined:
            node = f"{inst.replace('/', chr(92) + '/')}:{pin}"
            is_out = pin in OUTPUT_PINS or pin.split("[")[0] in MODULE_OUTPUTS
            entries.append(f"*I {node} {'O' if is_out else 'I'}")
            if is_out:
                driver = node
        nodes = [e.split()[1] for e in entries]
        driver = driver or nodes[0]
        lines.append(f"*D_NET {net} {cap:.3f}")
        lines.append("*CONN")
        lines.extend(entries)
        lines.append("*CAP")
        loads = [n for n in nodes if n != driver] or nodes
        for index, node in enumerate(loads, 1):
            lines.append(f"{index} {node} {cap / len(loads):.3f}")
        lines.append("*RES")
        for index, node in enumerate(loads, 1):
            if node != driver:
                lines.append(f"{index} {driver} {node} {ohm:.3f}")
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


def flop(netlist, name, clock, data, out):
    netlist.cell("DFFHQNx1" + KIT, name, {"CLK": clock, "D": data, "QN": out})


def timing_lane(gated=False):
    """With gated, a register behind a clock gate, with scan_en on its test enable, and a register fed from it."""
    lane = Netlist("warp_lane")
    for name in ("lane_rclk", "core_clk", "ring_clk", "scan_clk", "scan_mode", "scan_en", "scan_in", "lane_data", "dsk_pop",
                 "core_rst_n", "lane_rst_n", "ring_rst_n"):
        lane.port("input", name)
    lane.port("input", "grp_lane_id", 3)
    lane.port("output", "scan_out")
    lane.port("output", "smp_valid")
    lane.port("output", "dsk_wptr_gray", WIDTH)

    lane.cell("BUFx4" + KIT, "clock_lane_root", {"A": "lane_rclk", "Y": "lane_clock"})
    lane.cell("BUFx4" + KIT, "clock_core_root", {"A": "core_clk", "Y": "core_clock"})
    lane.cell("BUFx2" + KIT, "clock_ring_root", {"A": "ring_clk", "Y": "ring_clock"})

    buffer = "u_lane_link/u_elastic_buffer"
    for bit in range(WIDTH):
        flop(lane, f"{buffer}/wptr_gray_q_{bit}_", "lane_clock", f"{buffer}/wptr_next_{bit}", f"{buffer}/wptr_gray_{bit}")
        lane.cell("XOR2xp5" + KIT, f"{buffer}/wptr_inc_{bit}", {"A": f"{buffer}/wptr_gray_{bit}", "B": "lane_data", "Y": f"{buffer}/wptr_next_{bit}"})
        flop(lane, f"{buffer}/u_wptr_sync/meta_{bit}_", "core_clock", f"{buffer}/wptr_gray_{bit}", f"{buffer}/wptr_meta_{bit}")
        flop(lane, f"{buffer}/u_wptr_sync/q_{bit}_", "core_clock", f"{buffer}/wptr_meta_{bit}", f"{buffer}/wptr_synced_{bit}")

        flop(lane, f"{buffer}/rptr_gray_q_{bit}_", "core_clock", f"{buffer}/rptr_next_{bit}", f"{buffer}/rptr_gray_{bit}")
        lane.cell("XOR2xp5" + KIT, f"{buffer}/rptr_inc_{bit}", {"A": f"{buffer}/rptr_gray_{bit}", "B": f"{buffer}/wptr_synced_{bit}", "Y": f"{buffer}/rptr_next_{bit}"})
        flop(lane, f"{buffer}/u_rptr_sync/meta_{bit}_", "lane_clock", f"{buffer}/rptr_gray_{bit}", f"{buffer}/rptr_meta_{bit}")
        flop(lane, f"{buffer}/u_rptr_sync/q_{bit}_", "lane_clock", f"{buffer}/rptr_meta_{bit}", f"{buffer}/rptr_synced_{bit}")

        flop(lane, f"{buffer}/wptr_copy_q_{bit}_", "lane_clock", f"{buffer}/wptr_next_{bit}", f"{buffer}/dsk_copy_{bit}")
        lane.cell("BUFx2" + KIT, f"output_dsk_{bit}", {"A": f"{buffer}/dsk_copy_{bit}", "Y": f"dsk_wptr_gray[{bit}]"})

    flop(lane, "u_lane_datapath/pop_q", "core_clock", "dsk_pop", "pop_seen")
    flop(lane, "u_lane_datapath/smp_valid_q", "core_clock", "pop_seen", "smp_valid_n")
    lane.cell("INVx2" + KIT, "output_smp_valid", {"A": "smp_valid_n", "Y": "smp_valid"})
    flop(lane, "u_lane_link/u_ring_node/frame_q", "ring_clock", "scan_in", "ring_frame")
    lane.cell("BUFx2" + KIT, "output_scan", {"A": "ring_frame", "Y": "scan_out"})

    # the other crossings and ports that the partition's exceptions name
    flop(lane, "u_lane_link/u_ring_regs/config_q", "lane_clock", "ring_frame", "config_lane")
    flop(lane, "u_lane_link/u_ring_regs/status_q", "ring_clock", f"{buffer}/wptr_gray_0", "status_ring")
    flop(lane, "u_core_reset_sync/meta_q", "core_clock", "core_rst_n", "core_reset_meta")
    flop(lane, "u_lane_reset_sync/meta_q", "lane_clock", "lane_rst_n", "lane_reset_meta")
    flop(lane, "u_ring_reset_sync/meta_q", "ring_clock", "ring_rst_n", "ring_reset_meta")
    for bit in range(3):
        flop(lane, f"u_lane_datapath/lane_id_q_{bit}_", "core_clock", f"grp_lane_id[{bit}]", f"lane_id_{bit}")

    if not gated:
        return lane
    store = "u_lane_datapath/u_coef_store"
    lane.cell("ICGx1" + KIT, f"{store}/u_left_clock_gate/u_icg",
              {"GCLK": "gated_clock", "ENA": "pop_seen", "SE": "scan_en", "CLK": "core_clock"})
    flop(lane, f"{store}/step_q", "gated_clock", "pop_seen", "step_n")
    flop(lane, "u_lane_datapath/step_used_q", "core_clock", "step_n", "step_used")
    return lane


def timing_top(tied=False):
    """With tied, the top ties each copy's lane number, as the design does, so no path crosses those pins.
    Copy 5 takes constants of the netlist instead of tie cells."""
    top = Netlist("warp_engine")
    for name in ("core_clk", "ring_clk", "scan_clk", "scan_mode", "scan_en", "sample_ready", "core_rst_n", "ring_rst_n"):
        top.port("input", name)
    for k in range(LANES):
        top.port("input", f"lane_rclk_{k}")
        top.port("input", f"lane_rst_n_{k}")
        top.port("input", f"lane_data_{k}")
        top.port("output", f"scan_out_{k}")
    top.port("output", "sample_valid")

    top.cell("BUFx8" + KIT, "clock_core_root", {"A": "core_clk", "Y": "core_trunk"})
    for k in range(LANES):
        top.cell("BUFx4" + KIT, f"clock_core_lane_{k}", {"A": "core_trunk", "Y": f"core_lane_{k}"})
    top.cell("BUFx4" + KIT, "clock_core_band", {"A": "core_trunk", "Y": "core_band"})

    top.cell("fakeram_256x128", "u_bank_array/u_bank_0_0_0", {"clk": "core_band", "ce_in": "bank_ce", "we_in": "bank_we"})
    flop(top, "u_bank_array/ce_q", "core_band", "sample_ready", "bank_ce")
    flop(top, "u_bank_array/we_q", "core_band", "bank_ce", "bank_we")

    for k in range(LANES):
        top.cell("warp_lane", f"u_lane{k}", {
            "lane_rclk": f"lane_rclk_{k}", "core_clk": f"core_lane_{k}", "ring_clk": "ring_clk",
            "scan_clk": "scan_clk", "scan_mode": "scan_mode", "scan_en": "scan_en", "scan_in": "scan_en",
            "lane_data": f"lane_data_{k}", "dsk_pop": f"pop_{k}", "scan_out": f"scan_out_{k}",
            "smp_valid": f"smp_valid_{k}", "core_rst_n": "core_rst_n", "ring_rst_n": "ring_rst_n",
            "lane_rst_n": f"lane_rst_n_{k}",
            **{f"grp_lane_id[{bit}]": f"1'b{k >> bit & 1}" if tied and k == 5 else f"lane_id_{k}_{bit}"
               for bit in range(3)},
            **{f"dsk_wptr_gray[{bit}]": f"lane_gray_{k}_{bit}" for bit in range(WIDTH)}})
        for bit in range(3):
            if tied and k == 5:
                continue
            if tied:
                tie = "TIEHIx1" if k >> bit & 1 else "TIELOx1"
                top.cell(tie + KIT, f"lane_id_tie_{k}_{bit}", {"H" if tie == "TIEHIx1" else "L": f"lane_id_{k}_{bit}"})
            else:
                top.cell("BUFx2" + KIT, f"lane_id_buffer_{k}_{bit}", {"A": "sample_ready", "Y": f"lane_id_{k}_{bit}"})
        flop(top, f"u_deskew_control/pop_q_{k}_", "core_band", f"count_{k}", f"pop_{k}")
        for bit in range(WIDTH):
            sync = f"u_deskew_control/g_lane_{k}_/u_wptr_sync/meta_{bit}_"
            flop(top, sync, "core_band", f"lane_gray_{k}_{bit}", f"gray_meta_{k}_{bit}")
            flop(top, f"u_deskew_control/g_lane_{k}_/u_wptr_sync/q_{bit}_", "core_band", f"gray_meta_{k}_{bit}",
                 f"gray_synced_{k}_{bit}" if bit else f"count_{k}")
    top.cell("HB4xp67" + KIT, "hold_smp_valid_0", {"A": "smp_valid_0", "Y": "smp_valid_held"})
    top.cell("HB4xp67" + KIT, "hold_smp_valid_1", {"A": "smp_valid_held", "Y": "smp_valid_late"})
    flop(top, "u_output_collector/valid_q", "core_band", "smp_valid_late", "valid_n")
    top.cell("INVx2" + KIT, "output_sample_valid", {"A": "valid_n", "Y": "sample_valid"})
    return top


# Nets joined by abutment: each lane's pins lie under the top's pins, so the
# top's parasitics have no entry for them.
ABUTTED = [f"{name}_{k}" for k in range(LANES) for name in ("lane_data", "lane_rclk", "lane_rst_n")]


def write_timing(out, root):
    lane = timing_lane()
    top = timing_top()
    (out / "warp_lane.spef").write_text(spef(lane, {}))
    (out / "warp_engine.spef").write_text(spef(top, {}, ABUTTED))
    slow = {
        "core_lane_3": (4000.0, 150.0),
        "lane_gray_5_3": (9000.0, 100.0),
        "bank_ce": (6000.0, 160.0),
    }
    (out / "warp_engine_bad.spef").write_text(spef(top, slow, ABUTTED))
    # no parasitics on nets that are not joined by abutment: a port into
    # every copy, a top cell's net into one copy, and a port into the top's
    # own cells
    (out / "warp_engine_unjoined.spef").write_text(spef(top, {}, ABUTTED + ["ring_clk", "pop_3", "sample_ready"]))
    # and the partition's side of a net that leaves it
    (out / "warp_lane_unjoined.spef").write_text(spef(lane, {}, ["smp_valid"]))
    (out / "warp_lane.v").write_text(lane.verilog())
    (out / "warp_engine.v").write_text(top.verilog())

    # the partition with a clock gate, and a slow gated clock that makes the
    # paths into the register behind the gate miss hold
    gated = timing_lane(gated=True)
    (out / "warp_lane_gated.v").write_text(gated.verilog())
    (out / "warp_lane_gated.spef").write_text(spef(gated, {}))
    (out / "warp_lane_gated_slow.spef").write_text(spef(gated, {"gated_clock": (4000.0, 150.0)}))

    tied = timing_top(tied=True)
    (out / "warp_engine_tied.spef").write_text(spef(tied, {}, ABUTTED))
    (out / "warp_engine_tied.v").write_text(tied.verilog())

    # the partition's functional constraints with one exception more, on a
    # synchronizer that the partition does not have
    sdc = (root / "constraints" / "warp_lane.func.sdc").read_text()
    sdc += "set_false_path -hold -to [get_pins u_lane_link/u_missing_sync/meta*/D]\n"
    (out / "warp_lane_unmatched.func.sdc").write_text(sdc)

    # and two exceptions without a path from ports that the top drives: one
    # on dsk_pop, and one on grp_lane_id with lane_rst_n beside it
    sdc = (root / "constraints" / "warp_lane.func.sdc").read_text()
    sdc += "set_max_delay 2000 -from [get_ports dsk_pop] -to [get_pins u_lane_link/u_ring_regs/config_q/D]\n"
    sdc += "set_false_path -hold -from [get_ports {grp_lane_id* lane_rst_n}] -to [get_pins u_lane_datapath/smp_valid_q/D]\n"
    (out / "warp_lane_driven.func.sdc").write_text(sdc)


def def_header(design, width, height):
    return ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]


def write_floorplan(out, bad):
    """Top: eight partitions on the south edge, two rows of twelve facing bank pairs."""
    lane_width, channel, bank_width, pin_channel = 90072, 10000, 16720, 12096
    lines = def_header("warp_engine", 820000, 340000)
    components = []
    for k in range(LANES):
        x = 15000 + k * (lane_width + channel) + (10000 if bad and k >= 5 else 0)
        y = 2160 if bad and k == 2 else 0
        components.append(f"- u_lane{k} warp_lane + FIXED ( {x} {y} ) N ;")
    for row, y in enumerate((160000, 250000)):
        for pair in range(12):
            x = 240000 + pair * (2 * bank_width + pin_channel + 1728)
            west = "N" if bad and row == 1 and pair == 7 else "FN"
            components.append(f"- u_bank_array/u_bank_{row}_{pair}_0 fakeram_256x128 + FIXED ( {x} {y} ) {west} ;")
            components.append(f"- u_bank_array/u_bank_{row}_{pair}_1 fakeram_256x128 + FIXED "
                              f"( {x + bank_width + pin_channel} {y} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    layer = "M8" if bad else "M5"
    lines += ["PINS 1 ;", f"- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER {layer} "
              "( -12 0 ) ( 12 500 ) + PLACED ( 16000 339500 ) S ;", "END PINS"]
    wire_layer = "M8" if bad else "M7"
    lines += ["NETS 1 ;", f"- core_clk ( PIN core_clk ) + ROUTED {wire_layer} ( 16000 330000 ) ( 80000 330000 ) ;",
              "END NETS", "END DESIGN"]
    (out / f"warp_engine{'_bad' if bad else ''}.def").write_text("\n".join(lines) + "\n")

    # partition: 30 rows of 8.64 um. At the floorplan it holds plain flops
    # whose scan twins fill 54.2% of the core (bad: 32.8%); placed, scan
    # flops fill 57.3%, as repair and the tree add cells.
    rows, sites = 30, 160
    rows_text = []
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        rows_text.append(f"ROW row_{row} asap7sc7p5t 1080 {1080 + row * 270} {orient} DO {sites} BY 1 STEP 54 0 ;")
    components = [f"- flop_{index} DFFHQNx1_ASAP7_75t_R ;" for index in range(63 if bad else 104)]
    lines = def_header("warp_lane", 10800, 10260) + rows_text
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    (out / f"warp_lane_floorplan{'_bad' if bad else ''}.def").write_text("\n".join(lines) + "\n")

    flop_sites = 25
    components = []
    for index in range(110):
        row, slot = divmod(index, sites // flop_sites)
        orient = "FS" if row % 2 else "N"
        components.append(f"- flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + slot * flop_sites * 54} "
                          f"{1080 + row * 270} ) {orient} ;")
    lines = def_header("warp_lane", 10800, 10260) + rows_text
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    (out / f"warp_lane{'_bad' if bad else ''}.def").write_text("\n".join(lines) + "\n")


def top_ports(top):
    """The port list of warp_engine, as the Interface document gives it."""
    top.port("input", "core_clk")
    top.port("input", "core_rst_n")
    for k in range(LANES):
        top.port("input", f"lane_rclk_{k}")
        top.port("input", f"lane_rst_n_{k}")
        top.port("input", f"lane_data_{k}", 20)
    for direction, name, width in (("input", "pose_valid", 0), ("input", "pose_data", 96), ("output", "pose_ready", 0),
                                   ("output", "sample_valid", 0), ("output", "sample_data", 64),
                                   ("output", "sample_eye", 0), ("output", "sample_sol", 0), ("output", "sample_sof", 0),
                                   ("input", "sample_ready", 0), ("input", "ring_clk", 0), ("input", "ring_rst_n", 0),
                                   ("input", "ring_in_data", 8), ("input", "ring_in_frame", 0),
                                   ("output", "ring_out_data", 8), ("output", "ring_out_frame", 0),
                                   ("input", "scan_clk", 0), ("input", "scan_mode", 0), ("input", "scan_en", 0),
                                   ("input", "scan_in", CHAINS), ("output", "scan_out", CHAINS)):
        top.port(direction, name, width)


def clock_mux(netlist, name, functional, output):
    netlist.cell("INVx1" + KIT, f"{name}_select", {"A": "scan_mode", "Y": f"{name}_functional"})
    netlist.cell("AO22x1" + KIT, name, {"A1": functional, "A2": f"{name}_functional", "B1": "scan_clk",
                                        "B2": "scan_mode", "Y": output})


def scan_flop(netlist, name, clock, scan_in, out, edge="H"):
    netlist.cell(f"SDF{edge}x1" + KIT, name, {"CLK": clock, "D": "zero", "SE": "scan_en", "SI": scan_in, "QN": out})


def lockup(netlist, name, clock, data, out):
    netlist.cell("DLLx1" + KIT, name, {"CLK": clock, "D": data, "Q": out})


def write_scan(out, bad):
    """Eight chains, each a top segment and then one partition, as the flow stitches them: the top's reset
    synchronizer flops behind scan multiplexers, a lockup latch at each change of tree, the partition's
    falling-edge capture flops at the end of its lane segment, inversions and a clock gate."""
    lane = Netlist("warp_lane")
    for name in ("lane_rclk", "core_clk", "ring_clk", "scan_clk", "scan_mode", "scan_en", "scan_in", "core_rst_n"):
        lane.port("input", name)
    lane.port("output", "scan_out")
    lane.cell("TIELOx1" + KIT, "tie_zero", {"L": "zero"})
    clock_mux(lane, "u_core_clock_mux", "core_clk", "core_clock")
    clock_mux(lane, "u_lane_clock_mux", "lane_rclk", "lane_clock")
    clock_mux(lane, "u_ring_clock_mux", "ring_clk", "ring_clock")
    lane.cell("ICGx1" + KIT, "u_clock_gate", {"GCLK": "gated_clock", "ENA": "zero", "SE": "scan_en", "CLK": "core_clock"})
    # the partition's reset synchronizer stays off the chain
    lane.cell("DFFASRHQNx1" + KIT, "u_core_reset_sync/meta", {"CLK": "core_clock", "D": "zero", "RESETN": "core_rst_n",
                                                              "SETN": "core_rst_n", "QN": "reset_meta"})
    scan_flop(lane, "core_0", "core_clock", "scan_in", "core_0_q")
    scan_flop(lane, "core_1", "gated_clock", "core_0_q", "core_1_q")
    lane.cell("INVx1" + KIT, "chain_inverter", {"A": "core_1_q", "Y": "core_1_n"})
    scan_flop(lane, "core_2", "core_clock", "core_1_n", "core_2_q")
    lockup(lane, "scan_lockup_0", "core_clock", "core_2_q", "lockup_0_q")
    scan_flop(lane, "lane_0", "lane_clock", "lockup_0_q", "lane_0_q")
    scan_flop(lane, "lane_1", "lane_clock", "lane_0_q", "lane_1_q")
    scan_flop(lane, "falling_0", "lane_clock", "lane_1_q", "falling_0_q", edge="L")
    scan_flop(lane, "falling_1", "lane_clock", "falling_0_q", "falling_1_q", edge="L")
    lockup(lane, "scan_lockup_1", "lane_clock", "falling_1_q", "lockup_1_q")
    scan_flop(lane, "ring_0", "ring_clock", "lockup_1_q", "ring_0_q")
    lane.cell("HB1xp67" + KIT, "hold_ring_0", {"A": "ring_0_q", "Y": "ring_0_held"})
    scan_flop(lane, "ring_1", "ring_clock", "ring_0_held", "ring_1_q")
    lockup(lane, "scan_lockup_2", "ring_clock", "ring_1_q", "lockup_2_q")
    lane.cell("BUFx2" + KIT, "scan_out_buffer", {"A": "lockup_2_q", "Y": "scan_out"})
    phase = lane_phase_fault(lane)

    top = Netlist("warp_engine")
    top_ports(top)
    top.cell("TIELOx1" + KIT, "tie_zero", {"L": "zero"})
    top.cell("TIEHIx1" + KIT, "tie_one", {"H": "one"})
    top.cell("INVx1" + KIT, "scan_en_inverter", {"A": "scan_en", "Y": "scan_en_n"})
    clock_mux(top, "u_core_clock_mux", "core_clk", "core_clock")
    for c in range(CHAINS):
        scan_flop(top, f"top_{c}_0", "core_clock", f"scan_in[{c}]", f"top_{c}_0_q")
        scan_flop(top, f"top_{c}_1", "core_clock", "zero" if bad and c == 5 else f"top_{c}_0_q", f"top_{c}_1_q")
        last = f"top_{c}_1_q"
        if c in (0, 3):
            # a reset synchronizer flop takes its scan input through a multiplexer on D
            flop_name = f"u_reset_sync_{c}/meta"
            top.cell("AO22x1" + KIT, f"{flop_name}_scan_mux", {"A1": "scan_en", "A2": last, "B1": "scan_en_n",
                                                                "B2": "one", "Y": f"reset_{c}_mux"})
            if c == 3:
                # on chain 3 a repair buffer stands between the multiplexer and the flop
                top.cell("BUFx2" + KIT, f"hold_reset_{c}", {"A": f"reset_{c}_mux", "Y": f"reset_{c}_d"})
            data = f"reset_{c}_d" if c == 3 else f"reset_{c}_mux"
            top.cell("DFFASRHQNx1" + KIT, flop_name, {"CLK": "core_clock", "D": data, "RESETN": "one",
                                                      "SETN": "one", "QN": f"reset_{c}_q"})
            last = f"reset_{c}_q"
        lockup(top, f"scan_lockup_{c}_0", "core_clock", last, f"lockup_{c}_q")
        top.cell("warp_lane", f"u_lane{c}", {
            "lane_rclk": f"lane_rclk_{c}", "core_clk": "core_clk", "ring_clk": "ring_clk", "scan_clk": "scan_clk",
            "scan_mode": "scan_mode", "scan_en": "scan_en", "scan_in": f"lockup_{c}_q", "scan_out": f"lane_out_{c}",
            "core_rst_n": "core_rst_n"})
        top.cell("BUFx2" + KIT, f"scan_out_buffer_{c}", {"A": f"lane_out_{c}", "Y": f"scan_out[{c}]"})
    if bad:
        flop(top, "u_deskew_control/unscanned_q", "core_clock", "zero", "unscanned")
    suffix = "_bad" if bad else ""
    (out / f"warp_lane{suffix}.v").write_text(lane.verilog())
    (out / f"warp_engine{suffix}.v").write_text(top.verilog())
    if not bad:
        (out / "warp_lane_phase.v").write_text(phase.verilog())


def lane_phase_fault(lane):
    """A copy of the partition whose last core flop is clocked on the inverted core clock, so that it takes
    its bit on the falling edge, half a cycle early, and the chain is one shift shorter than its stages."""
    phase = Netlist(lane.name)
    phase.ports = list(lane.ports)
    for master, name, pins in lane.instances:
        if name == "core_2":
            phase.cell("INVx1" + KIT, "core_clock_inverter", {"A": "core_clock", "Y": "core_clock_n"})
            pins = {**pins, "CLK": "core_clock_n"}
        phase.cell(master, name, pins)
    return phase


def main():
    parser = argparse.ArgumentParser(description="Writes the small inputs of the check tests.")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    timing = args.out / "timing"
    timing.mkdir(parents=True, exist_ok=True)
    write_timing(timing, pathlib.Path(__file__).resolve().parent.parent.parent)
    floorplan = args.out / "floorplan"
    floorplan.mkdir(parents=True, exist_ok=True)
    for bad in (False, True):
        write_floorplan(floorplan, bad)
    scan = args.out / "scan"
    scan.mkdir(parents=True, exist_ok=True)
    for bad in (False, True):
        write_scan(scan, bad)


if __name__ == "__main__":
    main()
