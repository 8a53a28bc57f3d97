#!/usr/bin/env python3
"""Interface delays of a routed run"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from crossings import CheckError, read_sdf  # noqa: E402

REGISTER_PINS = {"TRELLIS_FF": ("M", "DI")}
IO_CELLS = ("IOLOGIC", "SIOLOGIC")


def log(text=""):
    print(f"io_budget: {text}" if text else "", flush=True)


class Span:
    """A delay range in ns, from the fastest to the slowest case."""

    def __init__(self, low, high):
        self.low, self.high = low, high

    def __add__(self, other):
        return Span(self.low + other.low, self.high + other.high)

    def __str__(self):
        if abs(self.high - self.low) < 0.0005:
            return f"{self.low:.3f}"
        return f"{self.low:.3f} to {self.high:.3f}"


def merge(spans):
    spans = list(spans)
    if not spans:
        raise CheckError("internal: no delays to merge")
    return Span(min(span.low for span in spans), max(span.high for span in spans))


def clock_name(dcca):
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$gbuf\$", "", dcca))


# nextpnr log

def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the nextpnr log: {error}")

    placed = dict(re.findall(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'\.$", text, re.M))
    if not placed:
        raise CheckError(f"{path}: no 'pin ... constrained to Bel' lines, so no pad is placed")
    instances = {name[:-len("$tr_io")]: name for name in placed if name.endswith("$tr_io")}
    for port, instance in re.findall(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing \$nextpnr_iobuf \S+\.$",
                                     text, re.M):
        instances[port] = instance
    unnamed = sorted(set(placed) - set(instances.values()))
    if unnamed:
        raise CheckError(f"{path}: placed pad {unnamed[0]} has no port name in the log")

    if not re.search(r"^Info: Routing complete\.$", text, re.M):
        raise CheckError(f"{path}: no 'Routing complete' line, so the delays are not those of a routed run")
    version = re.search(r"nextpnr-\d+\.\d+(?:\.\d+)?\S*", text)
    return instances, placed, version.group(0) if version else None


# delay file

class Run:
    def __init__(self, sdf, nextpnr_log):
        self.instances, self.bels, self.version = read_log(nextpnr_log)
        self.cells, wires = read_sdf(sdf)
        self.into = {}
        self.out = {}
        for source, load, low, high in wires:
            if load in self.into:
                raise CheckError(f"pin {load[0]}/{load[1]} has two drivers in the delay file")
            self.into[load] = (source, Span(low, high))
            self.out.setdefault(source, []).append((load, Span(low, high)))

    def cell(self, name):
        if name not in self.cells:
            raise CheckError(f"cell {name} is not in the delay file")
        return self.cells[name]

    def pad(self, port):
        if port not in self.instances:
            raise CheckError(f"port {port} has no placed pad in the nextpnr log")
        instance = self.instances[port]
        if self.cell(instance)["type"] != "TRELLIS_IO":
            raise CheckError(f"pad {instance} of port {port} is a {self.cell(instance)['type']}, not a TRELLIS_IO")
        return instance

    def driver(self, cell, pin):
        if (cell, pin) not in self.into:
            raise CheckError(f"no net drives {cell}/{pin} in the delay file")
        return self.into[(cell, pin)]

    def loads(self, cell, pin):
        found = self.out.get((cell, pin), [])
        if not found:
            raise CheckError(f"{cell}/{pin} drives nothing in the delay file")
        return found

    def arc(self, cell, source, target):
        spans = [Span(low, high) for start, end, low, high in self.cell(cell)["paths"]
                 if start == source and end == target]
        if not spans:
            raise CheckError(f"{cell} ({self.cell(cell)['type']}) has no {source} to {target} delay")
        return merge(spans)

    def check(self, cell, pin):
        """Setup and hold that nextpnr checks at a data pin, or None."""
        found = [(setup, hold) for data, _, clock, setup, hold in self.cell(cell)["checks"]
                 if data == pin and clock == "CLK"]
        if not found:
            return None
        return max(setup for setup, _ in found), max(hold for _, hold in found)

    def clock(self, cell, pin="CLK"):
        """The clock at a cell pin: its source, the net to the buffer, the buffer and the net to the pin."""
        (dcca, dcca_pin), branch = self.driver(cell, pin)
        if self.cell(dcca)["type"] != "DCCA" or dcca_pin != "CLKO":
            raise CheckError(f"{cell}/{pin} is clocked from {dcca}/{dcca_pin}, not from a global buffer")
        buffer = self.arc(dcca, "CLKI", "CLKO")
        source, feed = self.driver(dcca, "CLKI")
        return {"clock": clock_name(dcca), "source": source, "feed": feed, "buffer": buffer,
                "branch": branch, "total": feed + buffer + branch}

    def output_cell(self, port, pad_pin="IOLDO"):
        pad = self.pad(port)
        (cell, pin), route = self.driver(pad, pad_pin)
        if self.cell(cell)["type"] not in IO_CELLS:
            raise CheckError(f"{pad}/{pad_pin} of port {port} comes from {cell} "
                             f"({self.cell(cell)['type']}), not from its I/O cell")
        return pad, cell, route

    def input_cell(self, port):
        pad = self.pad(port)
        loads = self.loads(pad, "O")
        if len(loads) != 1 or self.cell(loads[0][0][0])["type"] not in IO_CELLS or loads[0][0][1] != "PADDI":
            names = ", ".join(f"{cell}/{pin}" for (cell, pin), _ in loads)
            raise CheckError(f"pad {pad} of port {port} feeds {names}, not its I/O cell alone")
        (cell, _), route = loads[0]
        return pad, cell, route

    def registers(self, port, others=()):
        """Fabric registers that a pad feeds, and the loads it may feed besides."""
        pad = self.pad(port)
        found = []
        for (cell, pin), route in self.loads(pad, "O"):
            kind = self.cell(cell)["type"]
            if pin in REGISTER_PINS.get(kind, ()):
                found.append((cell, pin, route))
            elif not any(re.fullmatch(pattern, cell) for pattern in others):
                raise CheckError(f"pad {pad} of port {port} feeds {cell}/{pin} ({kind}), not a register")
        if not found:
            raise CheckError(f"pad {pad} of port {port} feeds no register")
        return pad, found

    def clock_pad(self, port):
        pad = self.pad(port)
        buffers = [(cell, route) for (cell, pin), route in self.loads(pad, "O")
                   if self.cell(cell)["type"] == "DCCA" and pin == "CLKI"]
        if len(buffers) != 1:
            raise CheckError(f"clock pad {pad} of port {port} reaches {len(buffers)} global buffers, not one")
        return pad, buffers[0][0], buffers[0][1]

    def combinational_sources(self, cell, pin, depth=0):
        """Start points behind a pin through LUTs, with the delay from each."""
        (source, source_pin), route = self.driver(cell, pin)
        kind = self.cell(source)["type"]
        if kind != "TRELLIS_COMB":
            return [(source, source_pin, route)]
        if depth > 8:
            raise CheckError(f"more than eight LUTs before {cell}/{pin}")
        found = []
        for start, end, low, high in self.cell(source)["paths"]:
            if end == source_pin and (source, start) in self.into:
                for origin, origin_pin, delay in self.combinational_sources(source, start, depth + 1):
                    found.append((origin, origin_pin, delay + Span(low, high) + route))
        if not found:
            raise CheckError(f"{source} drives {cell}/{pin} but no input of it is connected")
        return found


# reports

def expect_clock(clock, wanted, where):
    if clock["clock"] != wanted:
        raise CheckError(f"{where} runs on {clock['clock']}, the budget needs {wanted}")


def clock_line(label, clocks):
    first = clocks[0]
    sources = sorted({f"{clock['source'][0]}/{clock['source'][1]}" for clock in clocks})
    log(f"  {label}: {first['clock']} from {', '.join(sources)}, to the buffer "
        f"{merge(c['feed'] for c in clocks)}, buffer {merge(c['buffer'] for c in clocks)}, "
        f"buffer to {len(clocks)} cells {merge(c['branch'] for c in clocks)}, "
        f"total {merge(c['total'] for c in clocks)}")


def skew(spans):
    """Largest difference between two of several arrival ranges."""
    return max(span.high for span in spans) - min(span.low for span in spans)


def pad_cells(run, pads):
    timed = [pad for pad in pads if run.cell(pad)["paths"]]
    if timed:
        for pad in timed:
            for start, end, low, high in run.cell(pad)["paths"]:
                log(f"  pad buffer {pad} {start} to {end}: {Span(low, high)}")
    else:
        log(f"  pad buffers: none of the {len(pads)} pad cells has a delay in the delay file")


def io_cell_checks(run, cells, pin):
    found = {run.check(cell, pin) for cell in cells}
    if found == {None}:
        return "none"
    if None in found:
        return "on some cells only"
    return ", ".join(f"setup {setup:.3f} hold {hold:.3f}" for setup, hold in sorted(found))


def hyperram(run, device):
    ports = {"CK": f"hr_ck[{device}]", "CK#": f"hr_ck_n[{device}]", "CS#": f"hr_cs_n[{device}]",
             "RWDS": f"hr_rwds[{device}]"}
    for bit in range(8):
        ports[f"DQ{bit}"] = f"hr_dq[{8 * device + bit}]"
    log(f"HyperRAM {device}: {', '.join(ports.values())}")

    # write: output cells, their clock and the net to the pad
    clocks, arrival, pads = [], {}, []
    outputs = {}
    enables = []
    for name, port in ports.items():
        pad, cell, route = run.output_cell(port)
        pads.append(pad)
        clock = run.clock(cell)
        expect_clock(clock, "clk_cap", f"output cell {cell}")
        clocks.append(clock)
        outputs[name] = route
        arrival[name] = clock["total"] + route
        if name == "RWDS" or name.startswith("DQ"):
            enables.append(run.output_cell(port, "IOLTO")[2])
    clock_line("write clock", clocks)
    log(f"  write, cell to pad: CK and CK# {merge([outputs['CK'], outputs['CK#']])}, CS# {outputs['CS#']}, "
        f"DQ and RWDS {merge(v for k, v in outputs.items() if k.startswith('DQ') or k == 'RWDS')}, "
        f"output enable {merge(enables)}")
    log(f"  write, clock to pad as nextpnr times it: {merge(arrival.values())}, "
        f"largest difference between pins {skew(arrival.values()):.3f}")

    # read: pad to input cell, RWDS through its delay
    inputs, cells, input_clocks = {}, {}, []
    for name in ["RWDS"] + [f"DQ{bit}" for bit in range(8)]:
        pad, cell, route = run.input_cell(ports[name])
        inputs[name] = route
        cells[name] = cell
        clock = run.clock(cell)
        expect_clock(clock, "clk_cap", f"input cell {cell}")
        input_clocks.append(clock)
    rwds_cell = cells["RWDS"]
    (delay_cell, delay_pin), delayed = run.driver(rwds_cell, "DI")
    if delay_cell != rwds_cell or delay_pin != "INDD":
        raise CheckError(f"RWDS cell {rwds_cell}/DI comes from {delay_cell}/{delay_pin}, not through its delay")
    dq_cells = [cells[f"DQ{bit}"] for bit in range(8)]
    clock_line("read clock", input_clocks)
    log(f"  read, pad to cell: RWDS {inputs['RWDS']} and through the delay {delayed}, "
        f"DQ {merge(inputs[f'DQ{bit}'] for bit in range(8))}")
    log(f"  read, checks at the cell: RWDS DI {io_cell_checks(run, [rwds_cell], 'DI')}, "
        f"DQ {io_cell_checks(run, dq_cells, 'DI')}")
    rwds_path = inputs["RWDS"] + delayed
    dq_path = merge(inputs[f"DQ{bit}"] for bit in range(8))
    log(f"  read, RWDS later than DQ at the cells by {rwds_path.low - dq_path.high:.3f} to "
        f"{rwds_path.high - dq_path.low:.3f}, clock skew between the cells "
        f"{skew([clock['total'] for clock in input_clocks]):.3f}")
    pad_cells(run, pads)
    return {"arrival": list(arrival.values()), "rwds minus dq": Span(rwds_path.low - dq_path.high,
                                                                     rwds_path.high - dq_path.low)}


def camera(run, number):
    clock_port = f"cam_pclk[{number}]"
    data = [f"cam_hsync[{number}]", f"cam_vsync[{number}]"] + \
        [f"cam_data[{16 * number + bit}]" for bit in range(16)]
    log(f"camera {number}: {clock_port}, {data[0]}, {data[1]}, cam_data[{16 * number}] to "
        f"cam_data[{16 * number + 15}]")

    # clock pad to its buffer
    clock_pad, buffer, feed = run.clock_pad(clock_port)
    log(f"  {clock_pad}/O to {buffer}/CLKI: {feed}")

    # data pads to their registers
    clocks, routes, lead, checks, pads = [], [], [], set(), [clock_pad]
    for port in data:
        pad, registers = run.registers(port)
        pads.append(pad)
        for cell, pin, route in registers:
            clock = run.clock(cell)
            expect_clock(clock, f"cam_pclk[{number}]", f"register {cell}")
            if clock["source"][0] != clock_pad:
                raise CheckError(f"register {cell} takes its clock from {clock['source'][0]}, not from {clock_pad}")
            clocks.append(clock)
            routes.append(route)
            lead.append(Span(clock["total"].low - route.high, clock["total"].high - route.low))
            checks.add(run.check(cell, pin))
    if None in checks:
        raise CheckError(f"a register of camera {number} has no setup and hold check at its data pin")
    clock_line("clock", clocks)
    log(f"  pad to register: {merge(routes)} over {len(routes)} registers")
    log(f"  register setup, hold: {', '.join(f'{s:.3f}, {h:.3f}' for s, h in sorted(checks))}")
    log(f"  clock later than data at the registers, as nextpnr times it: {merge(lead)}")
    pad_cells(run, pads)
    return {"route": merge(routes), "clock": merge(c["total"] for c in clocks), "lead": merge(lead),
            "checks": sorted(checks)}


def rgmii_transmit(run):
    log("RGMII transmit: rgmii_txc, rgmii_tx_ctl, rgmii_txd[0] to rgmii_txd[3]")
    arrival, pads, data_clocks = {}, [], []
    for port in ["rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]:
        pad, cell, route = run.output_cell(port)
        clock = run.clock(cell)
        expect_clock(clock, "clk_eth", f"output cell {cell}")
        data_clocks.append(clock)
        arrival[port] = clock["total"] + route
        pads.append(pad)
    pad, cell, route = run.output_cell("rgmii_txc")
    txc_clock = run.clock(cell)
    expect_clock(txc_clock, "clk_eth90", f"output cell {cell}")
    pads.append(pad)
    txc = txc_clock["total"] + route
    data = merge(arrival.values())
    clock_line("data clock", data_clocks)
    clock_line("TXC clock", [txc_clock])
    log(f"  clock to pad as nextpnr times it: data {data}, TXC {txc}, "
        f"TXC later than data by {txc.low - data.high:.3f} to {txc.high - data.low:.3f} "
        f"on top of the PLL phase")
    pad_cells(run, pads)


# RGMII receive figures of the interface timing document (Interface timing,
# RGMII receive), all assumed apart from the Trellis cell figures
NETWORK = Span(1.5, 2.5)
DATA_VALID = Span(0.5, 3.5)
BOARD_SKEW = 0.10
PIN_MISMATCH = 0.05
IDDR_SETUP = 0.305
IDDR_HOLD = 0.197


def rgmii_receive(run):
    log("RGMII receive: rgmii_rxc, rgmii_rx_ctl, rgmii_rxd[0] to rgmii_rxd[3]")
    clock_pad, buffer, feed = run.clock_pad("rgmii_rxc")
    log(f"  {clock_pad}/O to {buffer}/CLKI: {feed}")
    clocks, routes, cells, pads = [], [], [], [clock_pad]
    for port in ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]:
        pad, cell, route = run.input_cell(port)
        clock = run.clock(cell)
        expect_clock(clock, "rgmii_rxc", f"input cell {cell}")
        clocks.append(clock)
        routes.append(route)
        cells.append(cell)
        pads.append(pad)
    clock_line("clock", clocks)
    route = merge(routes)
    total = merge(c["total"] for c in clocks)
    log(f"  pad to cell: {route}")
    log(f"  checks at the cell: {io_cell_checks(run, cells, 'DI')}")
    log(f"  clock later than data at the cells, as nextpnr times it: "
        f"{total.low - route.high:.3f} to {total.high - route.low:.3f}")
    pad_cells(run, pads)

    # budget with the PHY's RXC delay off, from this run's pad-to-buffer net
    sample = Span(feed.low + NETWORK.low - route.high, feed.high + NETWORK.high - route.low)
    setup = sample.low - DATA_VALID.low - BOARD_SKEW - PIN_MISMATCH - IDDR_SETUP
    hold = DATA_VALID.high - sample.high - BOARD_SKEW - PIN_MISMATCH - IDDR_HOLD
    log(f"  budget, PHY delay off: sample {sample} after the RXC edge at the pins, "
        f"setup margin {setup:.3f}, hold margin {hold:.3f}")
    return {"setup": setup, "hold": hold}


def spi(run):
    log("SPI: spi_sclk, spi_mosi, spi_cs_n, spi_miso")
    routes, clocks, checks, pads = {}, [], set(), []
    for port in ("spi_sclk", "spi_mosi", "spi_cs_n"):
        others = (r"spi\.spi_miso_oe.*",) if port == "spi_cs_n" else ()
        pad, registers = run.registers(port, others)
        pads.append(pad)
        spans = []
        for cell, pin, route in registers:
            clock = run.clock(cell)
            expect_clock(clock, "clk_ctl", f"register {cell}")
            clocks.append(clock)
            spans.append(route)
            checks.add(run.check(cell, pin))
        routes[port] = merge(spans)
    if None in checks:
        raise CheckError("an SPI input register has no setup and hold check at its data pin")
    clock_line("clock", clocks)
    log(f"  pad to first register: SCLK {routes['spi_sclk']}, MOSI {routes['spi_mosi']}, "
        f"CS# {routes['spi_cs_n']}")
    log(f"  register setup, hold: {', '.join(f'{s:.3f}, {h:.3f}' for s, h in sorted(checks))}")

    # MISO data from its register, enable from CS# through logic
    pad = run.pad("spi_miso")
    pads.append(pad)
    (register, pin), route = run.driver(pad, "I")
    if run.cell(register)["type"] != "TRELLIS_FF" or pin != "Q":
        raise CheckError(f"{pad}/I comes from {register}/{pin}, not from a register")
    clock = run.clock(register)
    expect_clock(clock, "clk_ctl", f"register {register}")
    clock_to_q = run.arc(register, "CLK", "Q")
    log(f"  MISO: register clock to Q {clock_to_q}, register to pad {route}, "
        f"clock edge to pad {clock['total'] + clock_to_q + route}")
    enable = run.combinational_sources(pad, "T")
    for origin, origin_pin, delay in enable:
        log(f"  MISO enable: {origin}/{origin_pin} to {pad}/T {delay}")
    pad_cells(run, pads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a routed run with routed.sdf and nextpnr.log")
    parser.add_argument("--sdf", help="delay file, routed.sdf in the run folder unless given")
    parser.add_argument("--log", help="nextpnr log, nextpnr.log in the run folder unless given")
    parser.add_argument("--memories", type=int, default=4, help="HyperRAM devices the run must have")
    parser.add_argument("--cameras", type=int, default=4, help="cameras the run must have")
    args = parser.parse_args()
    sdf = args.sdf or os.path.join(args.run, "routed.sdf")
    nextpnr_log = args.log or os.path.join(args.run, "nextpnr.log")

    try:
        log(f"reading {nextpnr_log} and {sdf}")
        run = Run(sdf, nextpnr_log)
        log(f"{len(run.bels)} pads placed, routing complete"
            + (f", {run.version}" if run.version else ", nextpnr version not in the log"))

        # count the devices and cameras of the run
        for prefix, wanted in (("hr_rwds", args.memories), ("cam_pclk", args.cameras)):
            found = len([port for port in run.instances if port.startswith(prefix + "[")])
            if found != wanted:
                raise CheckError(f"the run has {found} {prefix} pads, {wanted} expected")

        log()
        memories = [hyperram(run, device) for device in range(args.memories)]
        log()
        log(f"HyperRAM, all devices: write clock to pad {merge(s for m in memories for s in m['arrival'])}, "
            f"read RWDS later than DQ by {merge(m['rwds minus dq'] for m in memories)}")
        log()
        cameras = [camera(run, number) for number in range(args.cameras)]
        log()
        log(f"cameras, all: pad to register {merge(c['route'] for c in cameras)}, clock to register "
            f"{merge(c['clock'] for c in cameras)}, clock later than data {merge(c['lead'] for c in cameras)}")
        log()
        rgmii_transmit(run)
        log()
        receive = rgmii_receive(run)
        log()
        spi(run)
        log()

        # ports without a budget
        budgeted = re.compile(r"^(hr_(ck|ck_n|cs_n|rwds|dq)|cam_(pclk|hsync|vsync|data)|"
                              r"rgmii_(txc|tx_ctl|txd|rxc|rx_ctl|rxd)|spi_(sclk|mosi|cs_n|miso))(\[\d+\])?$")
        others = sorted(port for port in run.instances if not budgeted.match(port))
        log(f"ports without a budget: {', '.join(others) if others else 'none'}")
        log("done: every pad, net and cell that the budgets need was found")

        # fail a run whose own delays leave the receive budget short
        short = [f"{side} {margin:.3f} ns" for side, margin in receive.items() if margin < 0]
        if short:
            raise CheckError(f"RGMII receive margin below zero with the PHY's RXC delay off: {', '.join(short)}")
        log("RGMII receive budget closes on this run's delays")
    except CheckError as error:
        log(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
