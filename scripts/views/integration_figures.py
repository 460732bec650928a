#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from check_liberty import interpolate, liberty_arcs

CORNERS = ("slow", "typ", "fast")
AHB_INPUTS = ("hsel", "haddr", "htrans", "hwrite", "hwdata", "hready")

# rows of the port timing table: label, arc kind, pins
ROWS = [
    ("span_valid, span_data setup", "setup", lambda pin: pin.startswith("span_")),
    ("span_valid, span_data hold", "hold", lambda pin: pin.startswith("span_")),
    ("pix_ready setup", "setup", lambda pin: pin == "pix_ready"),
    ("pix_ready hold", "hold", lambda pin: pin == "pix_ready"),
    ("hsel ... hready setup", "setup", lambda pin: bus(pin) in AHB_INPUTS),
    ("hsel ... hready hold", "hold", lambda pin: bus(pin) in AHB_INPUTS),
    # the view carries recovery and removal as the reset pins' setup and hold arcs
    ("hresetn recovery", "setup", lambda pin: pin == "hresetn"),
    ("hresetn removal", "hold", lambda pin: pin == "hresetn"),
    ("rst_core_n recovery", "setup", lambda pin: pin == "rst_core_n"),
    ("span_ready clock to output", "output", lambda pin: pin == "span_ready"),
    ("pix_* clock to output", "output", lambda pin: pin.startswith("pix_")),
    ("hrdata clock to output", "output", lambda pin: bus(pin) == "hrdata"),
]


def bus(pin):
    return pin.split("[")[0]


def port_loads(sdc):
    loads = {}
    for match in re.finditer(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", sdc.read_text()):
        loads[match.group(2)] = float(match.group(1))
    return loads


def main():
    views = Path(sys.argv[1] if len(sys.argv) > 1 else "views_2.1")
    loads = port_loads(views / "hilsa_zb_func.sdc")
    latency = {}
    timing = {}

    for corner in CORNERS:
        _, capacitance, arcs, tree = liberty_arcs(views / f"hilsa_zb_{corner}.lib", "hilsa_zb")
        for (clock, edge, side), value in tree.items():
            latency[(clock, edge, side, corner)] = value

        # worst arc of each row over its pins and edges
        # outputs are read at the constraint load plus the pin's own capacitance, as the
        # next level reads them
        for label, kind, wanted in ROWS:
            values = []
            for (arc_kind, pin, _, _), arc in arcs.items():
                if arc_kind != kind or not wanted(pin):
                    continue
                if kind == "output":
                    axis, table = arc
                    arc = interpolate(axis, table, loads[pin] + capacitance[pin])
                values.append(arc)
            timing[(label, corner)] = max(values)

    print(f"clock latency, {views} clock tree path arcs (ns)")
    for clock in ("clk_core", "hclk"):
        for edge in ("rise", "fall"):
            cells = [f"{latency[(clock, edge, 'min', corner)]:.3f} to {latency[(clock, edge, 'max', corner)]:.3f}"
                     for corner in CORNERS]
            print(f"{clock:10} {edge:5} " + "   ".join(f"{cell:16}" for cell in cells))

    print()
    print(f"port timing, worst arc of {views} (ns): slow, typical, fast")
    for label, _, _ in ROWS:
        print(f"{label:30} " + " ".join(f"{timing[(label, corner)]:7.3f}" for corner in CORNERS))


if __name__ == "__main__":
    main()
