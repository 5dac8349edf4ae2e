#!/usr/bin/env python3
"""Tests of scripts/ndr_spacing.py on a small LEF and DEF written here: a clock net with a non-default rule of
48 on M4 beside a signal wire, which must pass at 48 apart and fail at 24, pass when the start layout has the
same pair, leave the clock net's TAPER path to the layer's own spacing, count its vias, and stop on a via it
cannot read."""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "ndr_spacing.py")

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
VIA VIA45 Default
  LAYER M4 ;
 RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ;
 RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ;
 RECT -0.012 -0.012 0.012 0.012 ;
END VIA45
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
NETS 2 ;
    - clk ( u1 Y ) ( u2 CLK ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 ( 1000 4000 ) ( 3000 * )
      NEW M4 TAPER ( 5000 4000 ) ( 6000 * )
      NEW M4 ( 8000 4000 ) VIA45 ;
    - a ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 1000 @Y ) ( 3000 * ) ;
END NETS
END DESIGN
"""

failures = []


def expect(condition, what):
    print(("ok    " if condition else "FAIL  ") + what)
    if not condition:
        failures.append(what)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


with tempfile.TemporaryDirectory() as tmp:
    path = lambda name: os.path.join(tmp, name)
    open(path("tech.lef"), "w").write(LEF)

    def layout(name, text):
        open(path(name), "w").write(text)
        return path(name)

    # wires 24 wide: centre lines 72 apart leave 48 between them, 48 apart leave 24
    wide = layout("wide.def", DEF.replace("@Y", "4072"))
    close = layout("close.def", DEF.replace("@Y", "4048"))
    result = run(path("tech.lef"), wide)
    expect(result.returncode == 0 and "NDR SPACING PASS" in result.stdout, "48 apart passes: " + result.stdout.strip())
    result = run(path("tech.lef"), close)
    expect(result.returncode == 1 and "NDR SPACING FAIL" in result.stdout and "24.0 apart, rule spacing 48" in result.stdout,
           "24 apart fails: " + result.stdout.strip().split("\n")[-2])
    result = run(path("tech.lef"), close, close)
    expect(result.returncode == 0 and "1 of them in the start layouts, 0 new" in result.stdout,
           "the same pair in the start layout passes: " + result.stdout.strip().split("\n")[-2])
    result = run(path("tech.lef"), close, wide)
    expect(result.returncode == 1, "a start layout without the pair does not excuse it")

    # beside the TAPER path only the layer's own spacing counts; beside the via the rule counts
    taper = layout("taper.def", DEF.replace("( 1000 @Y ) ( 3000 * )", "( 5000 4048 ) ( 6000 * )"))
    result = run(path("tech.lef"), taper)
    expect(result.returncode == 0, "24 apart from the TAPER path passes: " + result.stdout.strip().split("\n")[-2])
    via = layout("via.def", DEF.replace("( 1000 @Y ) ( 3000 * )", "( 7900 4048 ) ( 8100 * )"))
    result = run(path("tech.lef"), via)
    expect(result.returncode == 1, "24 apart from the clock net's via fails: " + result.stdout.strip().split("\n")[-2])

    bad = layout("bad.def", DEF.replace("@Y", "4072").replace("VIA45 ;", "VIA99 ;"))
    result = run(path("tech.lef"), bad)
    expect(result.returncode not in (0, 1) and "VIA99" in result.stderr, "an unknown via stops it: " + result.stderr.strip())

print("NDR SPACING TEST " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
