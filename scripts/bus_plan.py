#!/usr/bin/env python3
"""Bus plan of the routed chip: each bus's routed length, layers, register
stations and setup slack, with the stations held to the RTL's, and the
quantizer's loop station by station.

'trace' follows every bus and the loop through both levels' routed netlists
and writes the path sets whose slack a flat timing session measures; 'write'
turns the trace and those slacks into the generated doc/bus_plan.rst.
"""

import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

PARTITION = "u_core.u_quant"
LONG_UM = 500.0

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dll)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
IGNORED = re.compile(r"sg13g2_(tie|antenna|fill|decap)|bondpad")
CLOCK_PIN = re.compile(r"CLK")

def strips(pins):
    return [f"u_core.u_win{strip}.u_mem:{pin}" for strip in range(6) for pin in pins]


def spectrum_store(pins):
    return [f"{PARTITION}/u_spec{half}.u_mem:{pin}" for half in range(2) for pin in pins]


# The buses. Sources, stations and destinations are register groups or
# memory pins, where '*' matches anything. A register group is a register's
# RTL name without its bit index and with [*] for generate indices, and a
# memory's pins are named after its instance (u_core.u_win0.u_mem:A_DOUT).
# Stations are the registers that the RTL puts between a bus's source and
# its destination, and the trace must find these and no others.
BUSES = [
    {"name": "TDM slot data", "signals": ["slot_data", "slot_index"],
     "sources": ["u_core.u_tdm_rx.data_q", "u_core.u_tdm_rx.index_q"],
     "destinations": ["u_core.u_window.*"], "stations": []},
    {"name": "window write data", "signals": ["strip_wdata", "strip_wmask"],
     "sources": ["u_core.u_window.even_sample_q", "u_core.u_window.odd_sample_q", "u_core.u_window.upper_q"],
     "destinations": strips(["A_DIN", "A_BM"]), "stations": []},
    {"name": "window strip commands", "signals": ["strip_addr", "strip_en", "strip_we"],
     "sources": ["u_core.u_window.addr_q", "u_core.u_window.en_q", "u_core.u_window.we_q"],
     "destinations": strips(["A_ADDR", "A_MEN", "A_WEN", "A_REN"]), "stations": []},
    *[{"name": f"window read data, strip {strip}", "signals": [f"strip_rdata[{64 * strip + 63}:{64 * strip}]"],
       "sources": [f"u_core.u_win{strip}.u_mem:A_DOUT"], "destinations": ["u_core.u_window.rd_data_q"],
       "stations": [f"u_core.u_window.u_cap{strip}.capture_q"]} for strip in range(6)],
    {"name": "window read request", "signals": ["win_rd_slot", "win_rd_channel", "win_rd_pair"],
     "sources": ["u_core.u_xform.rd_slot_q", "u_core.u_xform.rd_pair_q", "u_core.u_xform.channel_q",
                 "u_core.u_xform.u_transient.rd_slot_q", "u_core.u_xform.u_transient.rd_pair_q",
                 "u_core.u_xform.u_transient.channel_q"],
     "destinations": ["u_core.u_window.*"], "stations": []},
    {"name": "window read port data", "signals": ["win_rd_data"],
     "sources": ["u_core.u_window.rd_data_q"], "destinations": ["u_core.u_xform.*"], "stations": []},
    {"name": "block hand-over", "signals": ["block_slot"],
     "sources": ["u_core.u_window.block_slot_q"], "destinations": ["u_core.u_ctrl.*"], "stations": []},
    {"name": "transform start", "signals": ["xf_channel", "xf_block", "xf_old", "xf_new"],
     "sources": ["u_core.u_ctrl.channel_q", "u_core.u_ctrl.block_q", "u_core.u_ctrl.old_q", "u_core.u_ctrl.new_q"],
     "destinations": ["u_core.u_xform.*"], "stations": []},
    {"name": "transform store write", "signals": ["xs_addr", "xs_wdata"],
     "sources": ["u_core.u_xform.xs_addr_q", "u_core.u_xform.xs_wdata_q"],
     "destinations": ["u_core.u_xstore.u_mem:A_ADDR", "u_core.u_xstore.u_mem:A_DIN"], "stations": []},
    {"name": "transform store read", "signals": ["xs_rdata"],
     "sources": ["u_core.u_xstore.u_mem:A_DOUT"], "destinations": ["u_core.u_xform.*"], "stations": []},
    {"name": "table address", "signals": ["xf_tbl_addr", "spi_tbl_addr"],
     "sources": ["u_core.u_xform.tbl_addr_q", "u_core.u_spi.req_addr_q"],
     "destinations": ["u_core.u_tables.u_mem:A_ADDR"], "stations": []},
    {"name": "table write data", "signals": ["spi_tbl_wdata"],
     "sources": ["u_core.u_spi.table_high_q", "u_core.u_spi.req_data_q"],
     "destinations": ["u_core.u_tables.u_mem:A_DIN"], "stations": []},
    {"name": "table read data", "signals": ["tbl_rdata"],
     "sources": ["u_core.u_tables.u_mem:A_DOUT"], "destinations": ["u_core.u_xform.*", "u_core.u_spi.*"],
     "stations": []},
    {"name": "spectrum", "signals": ["spec_data", "store_wdata"],
     "sources": ["u_core.u_xform.spec_data_q"], "destinations": spectrum_store(["A_DIN"]),
     "stations": [f"{PARTITION}/g_landing[*].held"]},
    {"name": "band energies", "signals": ["energy_band", "energy_value", "energy_tag"],
     "sources": ["u_core.u_xform.u_energy.band_q", "u_core.u_xform.u_energy.value_q", "u_core.u_xform.tag_q"],
     "destinations": ["u_core.u_mask.*"], "stations": []},
    {"name": "band store write", "signals": ["band_addr", "band_wdata", "band_wmask"],
     "sources": ["u_core.u_mask.band_addr_q", "u_core.u_mask.band_wdata_q", "u_core.u_mask.mask_energy_q",
                 "u_core.u_mask.mask_threshold_q"],
     "destinations": ["u_core.u_band.u_mem:A_ADDR", "u_core.u_band.u_mem:A_DIN", "u_core.u_band.u_mem:A_BM"],
     "stations": []},
    {"name": "band store read", "signals": ["band_rdata"],
     "sources": ["u_core.u_band.u_mem:A_DOUT"], "destinations": ["u_core.u_mask.*"], "stations": []},
    {"name": "thresholds", "signals": ["thr_addr", "thr_data", "thr_budget", "thr_tag"],
     "sources": ["u_core.u_mask.thr_addr_q", "u_core.u_mask.thr_data_q", "u_core.u_mask.thr_budget_q",
                 "u_core.u_mask.thr_tag_q"],
     "destinations": [f"{PARTITION}/*"], "stations": []},
    {"name": "emit stream", "signals": ["emit_bits", "emit_len", "emit_tag"],
     "sources": [f"{PARTITION}/u_emit.emit_bits", f"{PARTITION}/u_emit.emit_len", f"{PARTITION}/emit_tag"],
     "destinations": ["u_core.u_pack.*", "u_core.u_ctrl.*"], "stations": []},
    {"name": "job figures", "signals": ["job_passes", "job_span", "job_stage"],
     "sources": [f"{PARTITION}/u_loopctl.job_passes", f"{PARTITION}/u_loopctl.job_span",
                 f"{PARTITION}/u_loopctl.job_stage"],
     "destinations": ["u_core.u_ctrl.*"], "stations": []},
    {"name": "output buffer write", "signals": ["obuf_addr", "obuf_wdata"],
     "sources": ["u_core.u_pack.obuf_addr_q", "u_core.u_pack.obuf_wdata_q"],
     "destinations": ["u_core.u_obuf.u_mem:A_ADDR", "u_core.u_obuf.u_mem:A_DIN"], "stations": []},
    {"name": "output buffer read", "signals": ["obuf_rdata"],
     "sources": ["u_core.u_obuf.u_mem:A_DOUT"], "destinations": ["u_core.u_pack.port_rd_data_q"], "stations": []},
    {"name": "output port read address", "signals": ["port_rd_addr"],
     "sources": ["u_core.u_outport.rd_addr_q"], "destinations": ["u_core.u_pack.*"], "stations": []},
    {"name": "output port read data", "signals": ["port_rd_data"],
     "sources": ["u_core.u_pack.port_rd_data_q"], "destinations": ["u_core.u_outport.*"], "stations": []},
    {"name": "burst hand-over", "signals": ["burst_block", "burst_done_block"],
     "sources": ["u_core.u_pack.burst_block_q", "u_core.u_outport.burst_done_block_q"],
     "destinations": ["u_core.u_outport.*", "u_core.u_ctrl.*"], "stations": []},
    {"name": "configuration", "signals": ["cfg_thr_offset", "cfg_block_mode"],
     "sources": ["u_core.u_spi.thr_offset_q", "u_core.u_spi.block_mode_q"],
     "destinations": ["u_core.u_mask.*", "u_core.u_xform.*"], "stations": []},
    {"name": "status and loop figures", "signals": ["status", "err_bits", "frame_count", "loop_passes", "loop_span",
                                                     "loop_stage", "loop_where"],
     "sources": ["u_core.u_ctrl.packer_block_q", "u_core.u_ctrl.err_q", "u_core.u_ctrl.frame_count_q",
                 "u_core.u_ctrl.loop_*_q"],
     "destinations": ["u_core.u_spi.*"], "stations": []},
    {"name": "error clear", "signals": ["err_clear"],
     "sources": ["u_core.u_spi.err_clear_q"], "destinations": ["u_core.u_ctrl.*"], "stations": []},
    # Inside the partition
    {"name": "spectrum store address", "signals": ["store_addr"],
     "sources": [f"{PARTITION}/write_ptr", f"{PARTITION}/job_slot", f"{PARTITION}/u_loopctl.tick",
                 f"{PARTITION}/u_loopctl.emit_word"],
     "destinations": spectrum_store(["A_ADDR"]), "stations": []},
    {"name": "spectrum store read", "signals": ["store_rdata"],
     "sources": spectrum_store(["A_DOUT"]), "destinations": [f"{PARTITION}/read_data"], "stations": []},
    {"name": "lane coefficients", "signals": ["read_data"],
     "sources": [f"{PARTITION}/read_data"], "destinations": [f"{PARTITION}/g_lane[*].u_lane.*"], "stations": []},
    {"name": "lane step", "signals": ["lane_mantissa", "lane_shift", "lane_part"],
     "sources": [f"{PARTITION}/u_loopctl.exponent_3", f"{PARTITION}/u_loopctl.shift_4", f"{PARTITION}/u_loopctl.part_2"],
     "destinations": [f"{PARTITION}/g_lane[*].u_lane.*"], "stations": []},
    {"name": "lane counts", "signals": ["lane_len", "lane_error", "lane_clipped"],
     "sources": [f"{PARTITION}/g_lane[*].u_lane.len", f"{PARTITION}/g_lane[*].u_lane.error",
                 f"{PARTITION}/g_lane[*].u_lane.clipped"],
     "destinations": [f"{PARTITION}/u_loopctl.*"], "stations": []},
    {"name": "lane codes", "signals": ["lane_q", "lane_negative"],
     "sources": [f"{PARTITION}/g_lane[*].u_lane.q", f"{PARTITION}/g_lane[*].u_lane.negative"],
     "destinations": [f"{PARTITION}/u_emit.*"], "stations": []},
    {"name": "threshold read", "signals": ["thr_band", "thr_value"],
     "sources": [f"{PARTITION}/g_bank[*].g_band[*].held"], "destinations": [f"{PARTITION}/u_loopctl.*"],
     "stations": []},
    {"name": "emit items", "signals": ["emit_g", "item_band", "item_sf"],
     "sources": [f"{PARTITION}/u_loopctl.best_g", f"{PARTITION}/u_loopctl.sf[*]"],
     "destinations": [f"{PARTITION}/u_emit.*"], "stations": []},
]

# The quantize-and-count loop, from the last spectrum address of a pass to
# the first of the next. Each station's register follows the one before it
# by exactly one cycle, so the stations after the first count the
# turnaround. 'from' names what feeds a station when that is not the row
# above, and 'to' what a station drives besides the next one.
LOOP = [
    {"step": "spectrum address, last word of a pass", "register": f"{PARTITION}/u_loopctl.tick",
     "rtl": "aenc_loopctl.sv", "to": spectrum_store(["A_ADDR"])},
    {"step": "store read", "register": f"{PARTITION}/read_data", "rtl": "aenc_quant.sv",
     "from": spectrum_store(["A_DOUT"])},
    {"step": "lanes: magnitude", "register": f"{PARTITION}/g_lane[*].u_lane.magnitude", "rtl": "aenc_quant_lane.sv"},
    {"step": "lanes: product", "register": f"{PARTITION}/g_lane[*].u_lane.product", "rtl": "aenc_quant_lane.sv"},
    {"step": "lanes: code length and error", "register": f"{PARTITION}/g_lane[*].u_lane.len",
     "rtl": "aenc_quant_lane.sv"},
    {"step": "bit count", "register": f"{PARTITION}/u_loopctl.bit_total", "rtl": "aenc_loopctl.sv"},
    {"step": "loop controller: fit", "register": f"{PARTITION}/u_loopctl.fit", "rtl": "aenc_loopctl.sv"},
    {"step": "next step decision", "register": f"{PARTITION}/u_loopctl.loop_end", "rtl": "aenc_loopctl.sv",
     "also": [f"{PARTITION}/u_loopctl.mid"]},
    {"step": "loop controller: next pass or emit", "register": f"{PARTITION}/u_loopctl.phase",
     "rtl": "aenc_loopctl.sv", "to": spectrum_store(["A_ADDR"])},
]

# Multi-bit signals between the RTL's instances that are not buses of the plan
NOT_BUSES = {
    "scan_in": "scan chains, timed in the shift mode",
    "quant_scan_out": "scan chains, timed in the shift mode",
    "xs_wmask": "a constant of the transform, tied at the store's pins",
    "enc_cap_rst_n": "the capture registers' reset stages, each placed in its own band (runs/resets.rst)",
}


class Unreadable(Exception):
    pass


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def group(inst, pin=None):
    """A register's group: its RTL name without the bit index, generate
    indices as [*]. A macro's pins group by name, as in u_win0.u_mem:A_DOUT."""
    if pin is not None:
        return inst + ":" + re.sub(r"\[\d+\]$", "", pin)
    text = re.sub(r"\$_.*", "", inst)
    text = re.sub(r"\[\d+\]$", "", text)
    return re.sub(r"\[\d+\]", "[*]", text)


def unit(name):
    """The unit that holds a group: u_core.u_xform, or below the partition
    the first level of its hierarchy (u_loopctl, g_lane[*] or the partition's
    own registers)"""
    name = name.split(":")[0]
    if name.startswith(f"{PARTITION}/"):
        inner = name[len(PARTITION) + 1:]
        return f"{PARTITION}/" + (inner.split(".")[0] if "." in inner else "")
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" else parts[0]


def shown(name):
    """A group as the RTL hierarchy names it below the core, a memory's pins
    after its wrapper instance"""
    name = name.replace(f"{PARTITION}/", "u_quant.").removeprefix("u_core.")
    return name.replace(".u_mem:", " ")


class Design:
    """Both levels' routed nets joined at the partition's pins"""

    def __init__(self, top, block):
        self.masters = dict(top["instances"])
        self.types = {**top["masters"], **block["masters"]}
        for inst, master in block["instances"].items():
            self.masters[f"{PARTITION}/{inst}"] = master
        self.nets = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.unrouted = []
        self._add(top, "")
        self._add(block, PARTITION)
        self.members = collections.defaultdict(list)
        for inst in self.masters:
            kind = self.kind(inst)
            if kind in ("register", "clock_gate"):
                self.members[group(inst)].append(inst)
            elif kind == "macro":
                for pin in self.outputs.get(inst, []) + self.inputs.get(inst, []):
                    name = group(inst, pin.rsplit("/", 1)[1])
                    if inst not in self.members[name]:
                        self.members[name].append(inst)
        self.memo = {}

    def _add(self, dump, prefix):
        for net in dump["nets"]:
            driver = net["driver"]
            if not driver:
                continue
            sinks = [sink for sink, _ in net["sinks"]]
            if prefix:
                driver = f"{prefix}/{driver.removeprefix('port:')}"
                sinks = [f"port-out:{prefix}/{sink[5:]}" if sink.startswith("port:") else f"{prefix}/{sink}"
                         for sink in sinks]
            lengths = [length for _, length in net["sinks"]]
            name = f"{prefix}/{net['net']}" if prefix else net["net"]
            self.nets[driver] = (name, list(zip(sinks, lengths)), net["layers"])
            self.outputs[driver.rsplit("/", 1)[0]].append(driver)
            for sink in sinks:
                if "/" in sink and not sink.startswith("port"):
                    self.inputs[sink.rsplit("/", 1)[0]].append(sink)
            if any(length is None for length in lengths) and self.functional(sinks):
                self.unrouted.append(name)

    def functional(self, sinks):
        return any(not sink.startswith("port") and self.kind(sink.rsplit("/", 1)[0]) not in ("ignored", "pad")
                   for sink in sinks)

    def kind(self, inst):
        master = self.masters.get(inst)
        if master is None:
            return "none"
        if master == "aenc_quant":
            return "partition"
        if IGNORED.match(master):
            return "ignored"
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        kind = self.types.get(master, "")
        if kind == "BLOCK":
            return "macro"
        if kind.startswith("PAD"):
            return "pad"
        return "logic"

    def drivers(self, name):
        """The output pins of a group's members, or of a macro pin group"""
        inst, _, base = name.partition(":")
        if base:
            return [pin for pin in self.outputs.get(inst, []) if group(inst, pin.rsplit("/", 1)[1]) == name]
        return [pin for member in self.members.get(name, []) for pin in self.outputs.get(member, [])]

    def data_inputs(self, name):
        inst, _, base = name.partition(":")
        if base:
            return [pin for pin in self.inputs.get(inst, []) if group(inst, pin.rsplit("/", 1)[1]) == name]
        pins = []
        for member in self.members.get(name, []):
            wanted = "D" if self.kind(member) == "register" else "GATE"
            pins += [pin for pin in self.inputs.get(member, []) if pin.rsplit("/", 1)[1] == wanted]
        return pins

    def group_of(self, pin):
        inst, term = pin.rsplit("/", 1)
        return group(inst, term) if self.kind(inst) == "macro" else group(inst)

    def is_register(self, name):
        members = self.members.get(name)
        return bool(members) and ":" not in name and self.kind(members[0]) == "register"

    def reach_out(self, pin):
        """{endpoint group: (routed um, endpoint pin, next pin)} from a driver
        pin through repeaters and logic to the next registers and macros"""
        if pin in self.memo:
            return self.memo[pin]
        self.memo[pin] = {}
        found = {}
        entry = self.nets.get(pin)
        if entry is not None:
            for sink, length in entry[1]:
                if length is None:
                    continue
                for name, (rest, end, _) in self.reach_in(sink).items():
                    if name not in found or length + rest > found[name][0]:
                        found[name] = (length + rest, end, sink)
        self.memo[pin] = found
        return found

    def reach_in(self, pin):
        if pin.startswith("port-out:"):
            return self.reach_out(pin[len("port-out:"):])
        if pin.startswith("port:"):
            return {}
        inst, term = pin.rsplit("/", 1)
        kind = self.kind(inst)
        if kind == "register":
            return {group(inst): (0.0, pin, None)} if term == "D" else {}
        if kind == "clock_gate":
            return {group(inst): (0.0, pin, None)} if term == "GATE" else {}
        if kind == "macro":
            return {} if CLOCK_PIN.search(term) else {group(inst, term): (0.0, pin, None)}
        if kind == "pad":
            return {group(inst): (0.0, pin, None)}
        if kind == "partition":
            return self.reach_out(pin)
        if kind != "logic":
            return {}
        found = {}
        for output in self.outputs.get(inst, []):
            for name, (length, end, _) in self.reach_out(output).items():
                if name not in found or length > found[name][0]:
                    found[name] = (length, end, output)
        return found

    def path_nets(self, pin, name):
        """The nets of the longest route from a driver pin to a group"""
        nets = []
        while pin is not None:
            entry = self.nets.get(pin)
            step = self.reach_out(pin).get(name)
            if entry is None or step is None:
                break
            nets.append(entry[0])
            sink = step[2]
            if sink.startswith("port-out:"):
                pin = sink[len("port-out:"):]
                continue
            inst = sink.rsplit("/", 1)[0]
            kind = self.kind(inst)
            if kind == "partition":
                pin = sink
            elif kind == "logic":
                pin = self.reach_in(sink)[name][2]
            else:
                pin = None
        return nets


def matching(design, patterns, what):
    found = []
    for text in patterns:
        regex = pattern(text)
        names = sorted(name for name in design.members if regex.match(name))
        if not names:
            raise Unreadable(f"{what} {text} matches no register group or macro of the layout")
        found += names
    return list(dict.fromkeys(found))


def trace_bus(design, bus, layers_of):
    sources = matching(design, bus["sources"], f"{bus['name']}: source")
    destination = [pattern(text) for text in bus["destinations"]]
    declared = [pattern(text) for text in bus["stations"]]

    def is_destination(name):
        return any(regex.match(name) for regex in destination)

    def is_declared(name):
        return any(regex.match(name) for regex in declared)

    segments = {}
    stations = []
    extra = []
    bits = set()
    fed = set()
    nets = set()
    others = collections.defaultdict(set)
    pending = list(sources)
    seen = set(sources)
    source_units = {unit(name) for name in sources}
    while pending:
        while pending:
            name = pending.pop(0)
            for pin in design.drivers(name):
                for end, (length, end_pin, _) in design.reach_out(pin).items():
                    if end in sources:
                        continue
                    if name in sources:
                        fed.add(pin)
                    if not (is_destination(end) or is_declared(end) or end in extra):
                        if name in sources:
                            others[end].add(pin)
                        continue
                    if name in sources:
                        bits.add(pin)
                    worst = segments.get((name, end))
                    if worst is None or length > worst["length"]:
                        segments[(name, end)] = {"length": length, "from": pin, "to": end_pin}
                    nets.update(design.path_nets(pin, end))
                    if is_declared(end) and not is_destination(end) and end not in seen:
                        seen.add(end)
                        stations.append(end)
                        pending.append(end)

        # A register outside the sources' units that takes at least half of
        # the bus's bits and passes them on to a destination is a station as
        # well, whether or not the RTL list has it. Control registers that a
        # few source bits reach are not.
        for end, reaching in sorted(others.items()):
            if end in seen or unit(end) in source_units or not design.is_register(end) \
                    or 2 * len(reaching) < len(fed):
                continue
            onward = {target for pin in design.drivers(end) for target in design.reach_out(pin)}
            if any(is_destination(target) for target in onward):
                seen.add(end)
                extra.append(end)
                pending.append(end)
                for pin in reaching:
                    bits.add(pin)
                    nets.update(design.path_nets(pin, end))
                    length, end_pin, _ = design.reach_out(pin)[end]
                    key = (design.group_of(pin), end)
                    if key not in segments or length > segments[key]["length"]:
                        segments[key] = {"length": length, "from": pin, "to": end_pin}
    if not any(is_destination(end) for _, end in segments):
        raise Unreadable(f"{bus['name']}: no destination is reached from its sources")

    missing = [text for text, regex in zip(bus["stations"], declared)
               if not any(regex.match(name) for name in stations)]

    per_layer = collections.Counter()
    for net in nets:
        per_layer.update(layers_of.get(net, {}))
    longest = max(segments.items(), key=lambda item: item[1]["length"])
    return {
        "name": bus["name"], "signals": bus["signals"], "bits": len(bits),
        "sources": [name for name in sources if any(key[0] == name for key in segments)],
        "destinations": sorted({end for _, end in segments if is_destination(end)}),
        "stations": stations, "declared": bus["stations"], "extra_stations": extra, "missing_stations": missing,
        "station_registers": {name: len(design.members[name]) for name in stations + extra},
        "length": longest[1]["length"], "longest": list(longest[0]),
        "layers": dict(per_layer), "segments": [[start, end, value["length"]] for (start, end), value in segments.items()],
    }


# RTL signals between instances, which the bus list must cover, and their
# widths

DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\s*\[([^\]:]+):0\]\s*(\w+)\s*[;,]", re.M)
CONNECTION = re.compile(r"\.\w+\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)")
SINGLE = re.compile(r"^\s*(?:input|output)?\s*logic\s+(\w+)\s*[;,]", re.M)
SLICE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


def lanes(folder):
    match = re.search(r"`define\s+AENC_LANES\s+(\d+)", (folder / "aenc_cfg_pkg.sv").read_text())
    if not match:
        raise Unreadable("aenc_cfg_pkg.sv defines no AENC_LANES")
    return int(match[1])


def declarations(path, count):
    """{signal: width} of a module's multi-bit logic, with LANES set"""
    text = re.sub(r"//.*", "", path.read_text())
    widths = {name: 1 for name in SINGLE.findall(text)}
    for high, name in DECLARATION.findall(text):
        expression = high.replace("LANES", str(count))
        if not re.fullmatch(r"[\d\s+*()-]+", expression):
            raise Unreadable(f"{path.name}: cannot size {name} [{high}:0]")
        widths[name] = eval(expression) + 1
    return widths


def rtl_buses(path, widths):
    """Multi-bit signals of a module body that two or more instance ports name"""
    text = re.sub(r"//.*", "", path.read_text())
    counts = collections.Counter()
    for expression in CONNECTION.findall(text):
        for name in set(re.findall(r"\b\w+\b", expression)) & set(widths):
            counts[name] += 1
    return sorted(name for name, count in counts.items() if count >= 2 and widths[name] > 1)


def width(signals, widths):
    total = 0
    for signal in signals:
        match = SLICE.match(signal)
        if match:
            total += int(match[2]) - int(match[3]) + 1
        elif signal in widths:
            total += widths[signal]
        else:
            raise Unreadable(f"{signal} is declared in neither the core nor the partition")
    return total


def covered(signal, buses):
    for bus in buses:
        for name in bus["signals"]:
            if name.split("[")[0] == signal:
                return True
    return signal in NOT_BUSES


def rtl_registers(path):
    """Names that a module assigns with a nonblocking assignment"""
    text = re.sub(r"//.*", "", path.read_text())
    names = set()
    for target in re.findall(r"(?:^|;|\bbegin\b|\belse\b)\s*(\{[^}]*\}|\w+(?:\s*\[[^\]]*\])?)\s*<=", text, re.M):
        names.update(re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[[^\]]*\]", "", target)))
    return names


def rtl_turnaround(folder):
    text = (folder / "aenc_loopctl.sv").read_text()
    match = re.search(r"localparam\s+int\s+PERIOD\s*=\s*PASS_CYCLES\s*\+\s*(\d+)\s*;", text)
    if not match:
        raise Unreadable("aenc_loopctl.sv gives no PERIOD of PASS_CYCLES plus a turnaround")
    return int(match[1])


def plan_turnaround(path):
    text = " ".join(path.read_text().split())
    match = re.search(r"The turnaround, from the last address cycle of a pass to the first of the next, is "
                      r"exactly (\d+) cycles", text)
    if not match:
        raise Unreadable(f"{path} states no turnaround in cycles")
    return int(match[1])


def reach(design, starts, ends):
    """Longest routed um from any driver of the start groups to any of the end
    groups without a register between, or None"""
    found = None
    for start in starts:
        for pin in design.drivers(start):
            for end, (length, _, _) in design.reach_out(pin).items():
                if end in ends and (found is None or length > found):
                    found = length
    return found


def trace_loop(design, arguments):
    """The loop's stations held to the routed netlists, the RTL and the plan"""
    failures = []
    rows = []
    queries = []
    registers = {}
    for station in LOOP:
        path = arguments.rtl / station["rtl"]
        if path not in registers:
            registers[path] = rtl_registers(path)
        for name in [station["register"]] + station.get("also", []):
            leaf = name.rsplit(".", 1)[-1].rsplit("/", 1)[-1]
            if leaf not in registers[path]:
                failures.append(f"loop: {shown(name)} is not a register of {station['rtl']}")
            if not design.is_register(name):
                failures.append(f"loop: {shown(name)} is no register group of the routed netlists")

    def check(index, starts, ends, what):
        starts = matching(design, starts, "loop station")
        ends = matching(design, ends, "loop station")
        length = reach(design, starts, ends)
        if length is None:
            failures.append(f"loop: {what} does not reach {', '.join(shown(end) for end in ends)} within one cycle")
        key = f"loop#{index}"
        for start in starts:
            for pin in design.drivers(start):
                queries.append(f"{key}\tthrough\t{pin}")
        for end in ends:
            for pin in design.data_inputs(end):
                queries.append(f"{key}\tto\t{pin}")
        return length, key

    try:
        for index, station in enumerate(LOOP):
            row = {"step": station["step"], "register": station["register"], "also": station.get("also", []),
                   "bits": sum(len(design.members.get(name, [])) for name in [station["register"]] +
                               station.get("also", [])),
                   "cycle": index, "hops": []}
            if index > 0:
                starts = station.get("from", [LOOP[index - 1]["register"]])
                for end in [station["register"]] + station.get("also", []):
                    length, key = check(f"{index}.{len(row['hops'])}", starts, [end],
                                        ", ".join(shown(start) for start in starts))
                    row["hops"].append({"to": end, "length": length, "key": key})
            if "to" in station:
                length, key = check(f"{index}.out", [station["register"]], station["to"], shown(station["register"]))
                row["out"] = {"to": station["to"], "length": length, "key": key}
            rows.append(row)
    except Unreadable as problem:
        failures.append(f"loop: {problem}")
        return {"stations": rows, "turnaround": None}, [], failures

    counted = len(LOOP) - 1
    try:
        wanted = {"the plan": plan_turnaround(arguments.plan), "the RTL": rtl_turnaround(arguments.rtl)}
    except (OSError, Unreadable) as problem:
        failures.append(f"loop: {problem}")
        wanted = {}
    for source, cycles in wanted.items():
        if cycles != counted:
            failures.append(f"loop: {counted} stations after the last address, {cycles} cycles of turnaround in "
                            f"{source}")
    return {"stations": rows, "turnaround": counted}, queries, failures


def trace(arguments):
    try:
        top = json.loads(arguments.top.read_text())
        block = json.loads(arguments.block.read_text())
    except (OSError, ValueError) as problem:
        print(f"bus plan: cannot read the routed nets: {problem}")
        return 1
    design = Design(top, block)
    failures = []
    if design.unrouted:
        failures.append(f"{len(design.unrouted)} nets have no routed wire, first {design.unrouted[0]}")
    widths = {}
    try:
        count = lanes(arguments.rtl)
        for module in ("aenc_core.sv", "aenc_quant.sv"):
            path = arguments.rtl / module
            found = declarations(path, count)
            widths.update(found)
            for signal in rtl_buses(path, found):
                if not covered(signal, BUSES):
                    failures.append(f"{module}: {signal} connects instances but is in no bus of the list")
    except (OSError, Unreadable) as problem:
        print(f"bus plan: cannot read the RTL: {problem}")
        return 1
    layers_of = {entry[0]: entry[2] for entry in design.nets.values()}
    results = []
    queries = []
    for bus in BUSES:
        try:
            result = trace_bus(design, bus, layers_of)
        except Unreadable as problem:
            failures.append(str(problem))
            continue
        try:
            result["width"] = min(width(bus["signals"], widths), result["bits"])
        except Unreadable as problem:
            failures.append(f"{bus['name']}: {problem}")
            continue
        results.append(result)
        for index, (start, end, _) in enumerate(result["segments"]):
            key = f"{bus['name']}#{index}"
            for pin in design.drivers(start):
                queries.append(f"{key}\tthrough\t{pin}")
            for pin in design.data_inputs(end):
                queries.append(f"{key}\tto\t{pin}")
    loop, loop_queries, loop_failures = trace_loop(design, arguments)
    failures += loop_failures
    queries += loop_queries
    arguments.queries.write_text("\n".join(queries) + "\n")
    arguments.out.write_text(json.dumps({"buses": results, "loop": loop, "failures": failures}, indent=1))
    for failure in failures:
        print(f"bus plan: {failure}")
    print(f"bus plan: traced {len(results)} buses, {len(queries)} query pins")
    return 1 if failures else 0


# The generated document

def layer_text(layers):
    total = sum(layers.values())
    if not total:
        return "-"
    shares = sorted(((length / total, layer) for layer, length in layers.items()), reverse=True)
    return ", ".join(f"{layer} {round(100 * share)}" for share, layer in shares if round(100 * share) > 0)


def names_text(names):
    return ", ".join(f"``{shown(name)}``" for name in names) or "none"


def ends_text(names):
    """Ends grouped by unit: memories with the pins they use, registers by
    name, or by count where a unit has more than three"""
    memories = collections.defaultdict(set)
    registers = collections.defaultdict(list)
    for name in names:
        if ":" in name:
            inst, pin = shown(name).split(" ")
            memories[inst].add(pin)
        else:
            registers[unit(name)].append(shown(name))
    parts = []
    by_pins = collections.defaultdict(list)
    for inst, pins in memories.items():
        by_pins[tuple(sorted(pins))].append(inst)
    for pins, insts in by_pins.items():
        parts.append(f"{', '.join(f'``{inst}``' for inst in sorted(insts))} ({', '.join(pins)})")
    for home, found in registers.items():
        if len(found) <= 3:
            parts += [f"``{name}``" for name in found]
        else:
            parts.append(f"``{shown(home)}``, {len(found)} registers")
    return "; ".join(parts)


def loop_text(loop, slacks):
    """The loop's section of the document, one row a station"""
    failures = []
    if not loop or not loop["stations"] or loop["turnaround"] is None:
        return [], ["loop: the trace holds no loop"]

    def measured(hops):
        lengths = [hop["length"] for hop in hops]
        keys = [hop["key"] for hop in hops]
        missing = [key for key in keys if slacks.get(key) is None]
        if missing or None in lengths:
            failures.append(f"loop: no route or no slack measured for {', '.join(missing) or keys[0]}")
            return "-", "-"
        return f"{max(lengths):.0f}", f"{min(slacks[key] for key in keys):.3f}"

    stations = loop["stations"]
    rows = []
    for station in stations:
        names = ", ".join(f"``{shown(name)}``" for name in [station["register"]] + station["also"])
        hops = station["hops"] or [station["out"]]
        length, slack = measured(hops)
        cycle = str(station["cycle"]) if station["cycle"] else "0, not counted"
        rows.append([cycle, station["step"], names, str(station["bits"]), length, slack])
    closing = stations[-1].get("out")
    back_length, back_slack = measured([closing]) if closing else ("-", "-")
    if not closing:
        failures.append("loop: the last station does not drive the spectrum address")
    turnaround = loop["turnaround"]
    lines = ["Quantize-and-count loop", "=======================", "",
             "The quantizer's loop is a path of its own. A pass issues its last spectrum address in cycle 0, "
             "and the next pass issues its first address once the stations below have each taken one cycle. "
             "Every station is a register that the routed netlists hold, fed by the station above it with no "
             "register between, and each is a register that the RTL assigns. The generator fails unless all of "
             "this holds and the stations after cycle 0 add up to the turnaround that the plan and the RTL "
             f"give, {turnaround} cycles. The workload run on the routed netlists must measure the same "
             "``turnaround_cycles`` (``make turnaround``). The route is the longest routed way into the "
             "station's register, and the slack is the worst setup slack at the slow corner on that way.", "",
             ".. list-table:: Loop stations",
             "   :header-rows: 1", "",
             "   * - Cycle", "     - Step", "     - Register", "     - Bits", "     - Route (um)",
             "     - Setup slack (ns)"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["",
              f"In cycle 0 the address runs {rows[0][4]} um from ``{shown(stations[0]['register'])}`` to the "
              f"store. The decision lands at the end of cycle {len(stations) - 2}, and in the cycle after it "
              "the controller's "
              f"``{shown(stations[-1]['register']).rsplit('.', 1)[-1]}`` register turns it into the next pass "
              f"or the emit pass, whose first address reaches the store's pins again ({back_length} um, setup "
              f"slack {back_slack} ns). The new step in ``mid`` reaches the lanes two cycles after that address, "
              "together with the first word's magnitude.", ""]
    return lines, failures


def write(arguments):
    try:
        data = json.loads(arguments.trace.read_text())
        slacks = {}
        for line in arguments.slacks.read_text().splitlines():
            key, value = line.split("\t")
            slacks[key] = None if value == "none" else float(value)
    except (OSError, ValueError) as problem:
        print(f"bus plan: cannot read the trace or the slacks: {problem}")
        return 1
    failures = list(data["failures"])
    judged = []
    for text in arguments.signoff:
        try:
            level, rest = text.split("=", 1)
            report_path, layout, run = rest.split(",")
            report = json.loads(Path(report_path).read_text())
            used = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
        except (OSError, ValueError) as problem:
            print(f"bus plan: cannot read the sign-off run {text}: {problem}")
            return 1
        # A run with a frozen check also reads the layout that the change
        # started from, so the final DEF is the one judged
        judged_defs = {name: digest for name, digest in report.get("inputs", {}).items()
                       if name.endswith("/final.def")}
        if len(judged_defs) != 1:
            failures.append(f"{level}: sign-off run {run} names {len(judged_defs)} final DEF files")
            continue
        name, digest = next(iter(judged_defs.items()))
        if digest != used:
            failures.append(f"{level}: {layout} is not the {name} that sign-off run {run} judged")
        what = "the chip's" if report.get("top") == "aenc_chip" else "the partition's"
        judged.append(f"{what} ``{Path(name).name}`` of run {run} (SIGNOFF {report.get('verdict', 'unknown')})")
    if not judged:
        failures.append("no sign-off run names the layouts")
    provenance = " and ".join(judged)
    rows = []
    short = []
    for bus in data["buses"]:
        keys = [f"{bus['name']}#{index}" for index in range(len(bus["segments"]))]
        missing = [key for key in keys if key not in slacks]
        if missing:
            failures.append(f"{bus['name']}: no slack measured for {missing[0]}")
            continue
        measured = [slacks[key] for key in keys if slacks[key] is not None]
        if not measured:
            failures.append(f"{bus['name']}: the timer found no path along the bus")
            continue
        slack = min(measured)
        match = not bus["extra_stations"] and not bus["missing_stations"]
        if not match:
            failures.append(f"{bus['name']}: layout stations {bus['stations'] + bus['extra_stations']}, "
                            f"RTL stations {bus['declared']}")
        if bus["length"] <= LONG_UM:
            short.append(f"{bus['name']} ({bus['length']:.0f} um)")
            continue
        stations = names_text(bus["stations"])
        if bus["extra_stations"]:
            stations += "; not in the RTL: " + names_text(bus["extra_stations"])
        if bus["missing_stations"]:
            stations += "; missing from the layout: " + ", ".join(bus["missing_stations"])
        rows.append([bus["name"], ", ".join(f"``{name}``" for name in bus["signals"]), str(bus["width"]),
                     ends_text(bus["sources"]), ends_text(bus["destinations"]), stations,
                     f"{bus['length']:.0f}", f"{shown(bus['longest'][0])} to {shown(bus['longest'][1])}",
                     layer_text(bus["layers"]), f"{slack:.3f}"])
    rows.sort(key=lambda row: -float(row[6]))

    headers = ["Bus", "RTL signals", "Width", "From", "To", "Stations", "Length (um)", "Longest part",
               "Layers (% of wire)", "Setup slack (ns)"]
    lines = [".. Generated by 'make bus_plan' (scripts/bus_plan.py) from the routed layouts. Edit the script, "
             "not this file.", "",
             "========", "Bus plan", "========", "",
             f"These are the buses of the routed chip that run further than {LONG_UM:.0f} um, measured on "
             f"the layouts that sign-off judged: {provenance}.", "",
             "A bus is named by its RTL signals. Its width counts the bits that carry it, which is the RTL "
             "width or less where bits are constant or unused. Its length is that of its longest route from "
             "a driving register or memory pin to the farthest register or memory pin that it feeds, along "
             "the routed wires and through repeaters and logic, and the longest part names that route's ends. "
             "Where a bus enters the partition, the partition's own routing is added. The layers share out the "
             "wire of the longest route of every bit. The slack is the worst setup slack at the slow corner of "
             "any path along the bus, from a flat timing run with both levels' parasitics.", "",
             ".. list-table:: Buses over 500 um",
             "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    if short:
        lines += [f"The other buses of the list stay under {LONG_UM:.0f} um: " + ", ".join(short) + ".", ""]
    lines += ["Register stations", "=================", "",
              "Stations are the registers between a bus's source and its destination. The generator traces them "
              "through the routed netlists and fails unless they are the ones that the RTL has. Buses that are "
              "not listed here have no station.", "",
              ".. list-table:: Register stations",
              "   :header-rows: 1", "",
              "   * - Bus", "     - Stations of the RTL", "     - Stations in the layout", "     - Registers"]
    for bus in data["buses"]:
        if not (bus["declared"] or bus["stations"] or bus["extra_stations"]):
            continue
        found = bus["stations"] + bus["extra_stations"]
        lines += [f"   * - {bus['name']}",
                  "     - " + (", ".join(f"``{shown(text)}``" for text in bus["declared"]) or "none"),
                  f"     - {names_text(found)}",
                  "     - " + str(sum(bus["station_registers"].get(name, 0) for name in found))]
    lines.append("")
    loop_lines, loop_failures = loop_text(data.get("loop"), slacks)
    failures += loop_failures
    lines += loop_lines
    text = "\n".join(lines)
    arguments.out.write_text(text)
    for failure in failures:
        print(f"bus plan: {failure}")
    print(f"bus plan: {len(rows)} buses over {LONG_UM:.0f} um, {len(short)} shorter")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", type=Path, required=True, help="routed nets of the chip (net_lengths.py)")
    tracing.add_argument("--block", type=Path, required=True, help="routed nets of the partition")
    tracing.add_argument("--rtl", type=Path, required=True, help="the RTL folder")
    tracing.add_argument("--plan", type=Path, required=True, help="the specification, for the loop's turnaround")
    tracing.add_argument("--queries", type=Path, required=True)
    tracing.add_argument("--out", type=Path, required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--trace", type=Path, required=True)
    writing.add_argument("--slacks", type=Path, required=True)
    writing.add_argument("--signoff", action="append", default=[],
                         help="LEVEL=REPORT_JSON,DEF,RUN: the sign-off run that judged the DEF read here")
    writing.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else write(arguments)


if __name__ == "__main__":
    sys.exit(main())
