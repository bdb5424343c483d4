#!/usr/bin/env python3
"""The hand-off check passes a complete folder, and fails on missing, empty, stale or mixed-up views."""
import os
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_handoff.py")
MANIFEST = os.path.join(ROOT, "scripts", "handoff_manifest.py")

TOP = "blk"

LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END y
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END blk
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
"""

# nominal voltage and clock-to-output of y at each corner
CORNER_FIGURES = {"ss": ("0.63", "261.15,296.96"), "tt": ("0.70", "180.2,205.7"), "ff": ("0.77", "130.4,149.9")}

LIBERTY = """/* timing view */
library (blk_{corner}) {{
  time_unit : "1ps";
  nom_voltage : {voltage};
  capacitive_load_unit (1,fF);
  cell ("blk") {{
    pin("clk") {{
      direction : input;
      clock : true;
    }}
    bus("d") {{
      bus_type : d;
      pin("d[1]") {{
        direction : input;
      }}
      pin("d[0]") {{
        direction : input;
      }}
    }}
    pin("y") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values("{delays}",\\
 "{delays}");
        }}
      }}
    }}
  }}
}}
"""

NETLIST = """module blk (clk,
    y,
    d);
 input clk;
 output y;
 input [1:0] d;

 DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d[0]), .QN(y));
endmodule
"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "blk"
*T_UNIT 1 NS
"""

SDC = {"func": "# clock\ncreate_clock -name clk -period 678 [get_ports clk]\nset_propagated_clock [all_clocks]\n"
               "set_input_delay -clock clk -reference_pin [get_pins {flop/CLK}] -max 300 [get_ports {d[*]}]\n",
       "shift": "create_clock -name clk -period 10000 [get_ports clk]\n"}

DATABASE = b"EHTABDAN" + bytes(range(256)) * 4


def gds_stream(name):
    def record(kind, payload=b""):
        return struct.pack(">HH", 4 + len(payload), kind) + payload

    encoded = name.encode()
    if len(encoded) % 2:
        encoded += b"\0"
    return (record(0x0002, struct.pack(">h", 600)) + record(0x0102, bytes(24)) + record(0x0206, b"LIB\0")
            + record(0x0502, bytes(24)) + record(0x0606, encoded) + record(0x0700) + record(0x0400))


def write(path, text):
    mode = "wb" if isinstance(text, bytes) else "w"
    with open(path, mode) as handle:
        handle.write(text)


def good_folder(base):
    folder = os.path.join(base, "handoff", TOP)
    os.makedirs(folder)
    for mode, text in SDC.items():
        for corner in ("ss", "tt", "ff"):
            write(os.path.join(folder, f"{TOP}_{mode}_{corner}.sdc"), text)
    write(os.path.join(base, "7_finish.odb"), DATABASE)
    write(os.path.join(folder, f"{TOP}.odb"), DATABASE)
    for corner, (voltage, delays) in CORNER_FIGURES.items():
        write(os.path.join(folder, f"{TOP}_{corner}.lib"),
              LIBERTY.format(corner=corner, voltage=voltage, delays=delays))
    write(os.path.join(folder, f"{TOP}.lef"), LEF)
    write(os.path.join(folder, f"{TOP}.v"), NETLIST)
    write(os.path.join(folder, f"{TOP}.spef"), SPEF)
    write(os.path.join(folder, f"{TOP}.gds"), gds_stream(TOP))
    write(os.path.join(base, "7_finish.def"), DEF)
    return folder


def replace(old, new, name):
    def change(folder):
        path = os.path.join(folder, name.format(top=TOP))
        with open(path) as handle:
            text = handle.read()
        assert old in text, f"{old!r} not in {name}"
        write(path, text.replace(old, new))
    return change


def replace_bytes(old, new, name):
    def change(folder):
        path = os.path.join(folder, name.format(top=TOP))
        with open(path, "rb") as handle:
            data = handle.read()
        assert old in data, f"{old!r} not in {name}"
        write(path, data.replace(old, new, 1))
    return change


def remove(name):
    return lambda folder: os.remove(os.path.join(folder, name.format(top=TOP)))


def empty(name):
    return lambda folder: write(os.path.join(folder, name.format(top=TOP)), "")


def corner_copy(source, target):
    # the target corner's view with the source corner's delays and voltage, under its own name
    def change(folder):
        with open(os.path.join(folder, f"{TOP}_{source}.lib")) as handle:
            text = handle.read()
        write(os.path.join(folder, f"{TOP}_{target}.lib"), text.replace(f"{TOP}_{source}", f"{TOP}_{target}"))
    return change


def swap_corners(folder):
    first = os.path.join(folder, f"{TOP}_ss.lib")
    second = os.path.join(folder, f"{TOP}_ff.lib")
    with open(first) as handle:
        first_text = handle.read()
    with open(second) as handle:
        second_text = handle.read()
    write(first, second_text.replace(f"{TOP}_ff", f"{TOP}_ss"))
    write(second, first_text.replace(f"{TOP}_ss", f"{TOP}_ff"))


def add_file(folder):
    write(os.path.join(folder, "notes.txt"), "extra\n")


def gds_other_top(folder):
    write(os.path.join(folder, f"{TOP}.gds"), gds_stream("other"))


# name, change before the manifest, change after it, expected exit
CASES = [
    ("complete folder", None, None, 0),
    ("timing view missing", remove("{top}_tt.lib"), None, 1),
    ("netlist empty", empty("{top}.v"), None, 1),
    ("manifest missing", None, remove("manifest.txt"), 1),
    ("file changed after the manifest", None, replace("1 NS", "1 PS", "{top}.spef"), 1),
    ("file not a hand-off view", add_file, None, 1),
    ("TT view identical to SS", corner_copy("ss", "tt"), None, 1),
    ("FF view identical to TT", corner_copy("tt", "ff"), None, 1),
    ("TT view with the SS delays", replace("180.2,205.7", "261.15,296.96", "{top}_tt.lib"), None, 1),
    ("SS and FF views swapped", swap_corners, None, 1),
    ("LEF macro misnamed", replace("MACRO blk", "MACRO other", "{top}.lef"), None, 1),
    ("LEF size off the die", replace("SIZE 10 BY 20", "SIZE 10 BY 20.5", "{top}.lef"), None, 1),
    ("LEF pin missing", replace("  PIN y\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n  END y\n", "", "{top}.lef"),
     None, 1),
    ("Liberty cell misnamed", replace('cell ("blk")', 'cell ("other")', "{top}_ff.lib"), None, 1),
    ("Liberty braces broken", replace("  }\n}\n", "", "{top}_tt.lib"), None, 1),
    ("netlist module misnamed", replace("module blk", "module other", "{top}.v"), None, 1),
    ("netlist with fill cells", replace("endmodule", " FILLER_ASAP7_75t_L FILLER_1 ();\nendmodule", "{top}.v"),
     None, 1),
    ("netlist port missing", replace(" input [1:0] d;", " input [0:0] d;", "{top}.v"), None, 1),
    ("SPEF of another design", replace('*DESIGN "blk"', '*DESIGN "other"', "{top}.spef"), None, 1),
    ("GDS without the top", gds_other_top, None, 1),
    ("database missing", remove("{top}.odb"), None, 1),
    ("database not the layout's", replace_bytes(b"\x00\x01", b"\x01\x00", "{top}.odb"), None, 1),
    ("database of another format", replace_bytes(b"EHTABDAN", b"GDSII\x00\x00\x00", "{top}.odb"), None, 1),
    ("SDC that sources a file", replace("# clock\n", "source /opt/signoff/sdc.tcl\n", "{top}_func_tt.sdc"), None, 1),
    ("SDC that calls at_mean_arrival",
     replace("-clock clk -reference_pin [get_pins {flop/CLK}]", "{*}[at_mean_arrival clk]", "{top}_func_tt.sdc"), None, 1),
    ("SDC with a Tcl variable", replace("[get_ports {d[*]}]", "$inputs", "{top}_func_tt.sdc"), None, 1),
    ("SDC with a loop", replace("# clock\n", "foreach pin {a b} {\n  set_load 1 $pin\n}\n", "{top}_func_tt.sdc"), None, 1),
]


def run_case(before, after):
    with tempfile.TemporaryDirectory() as base:
        folder = good_folder(base)
        if before:
            before(folder)
        made = subprocess.run([sys.executable, MANIFEST, folder], capture_output=True, text=True)
        if made.returncode != 0:
            return -1, made.stderr
        if after:
            after(folder)
        result = subprocess.run([sys.executable, CHECK, folder, "--top", TOP, "--def", os.path.join(base, "7_finish.def"),
                                 "--database", os.path.join(base, "7_finish.odb")], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def run_missing_def():
    with tempfile.TemporaryDirectory() as base:
        folder = good_folder(base)
        subprocess.run([sys.executable, MANIFEST, folder], capture_output=True, check=True)
        result = subprocess.run([sys.executable, CHECK, folder, "--top", TOP, "--def", os.path.join(base, "none.def"),
                                 "--database", os.path.join(base, "7_finish.odb")], capture_output=True, text=True)
        return result.returncode


def run_missing_layout_database():
    with tempfile.TemporaryDirectory() as base:
        folder = good_folder(base)
        subprocess.run([sys.executable, MANIFEST, folder], capture_output=True, check=True)
        result = subprocess.run([sys.executable, CHECK, folder, "--top", TOP, "--def", os.path.join(base, "7_finish.def"),
                                 "--database", os.path.join(base, "none.odb")], capture_output=True, text=True)
        return result.returncode


def run_empty_manifest():
    with tempfile.TemporaryDirectory() as base:
        return subprocess.run([sys.executable, MANIFEST, base], capture_output=True).returncode


def main():
    failed = 0
    for name, before, after, expected in CASES:
        code, output = run_case(before, after)
        passed = code == expected
        failed += not passed
        print(f"{'ok' if passed else 'FAILED'}: {name} (exit {code}, expected {expected})")
        if not passed:
            print(output)
    for name, code in (("layout missing", run_missing_def()), ("layout database missing", run_missing_layout_database()),
                       ("manifest of an empty folder", run_empty_manifest())):
        failed += code == 0
        print(f"{'ok' if code != 0 else 'FAILED'}: {name} (exit {code}, expected not 0)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
