#!/usr/bin/env python3
"""Tests of scripts/hold_nets.py on a small DEF written here: the shapes of a held net, the spacing blockages of
a net with a non-default rule, the nets picked, the splice check, which must fail on a moved point and on a
lost net, the moved nets found after a route, and the tiles where restored and changed shapes come near."""
import os
import re
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "hold_nets.py")

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 0 ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 500 0 ) ( 500 10000 ) ;
END SPECIALNETS
NETS 3 ;
    - a\\[0\\] ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 2500 0 )
      NEW M2 ( 1000 2000 ) VIA23
      NEW M2 ( 3000 2000 ) RECT ( -23 -9 0 9 ) ;
    - clk ( u3 Y ) ( u4 CLK ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 ( 4000 4000 ) ( 6000 * )
      NEW M2 TAPER ( 6000 4000 ) ( 6100 * ) ;
    - b ( u5 Y ) ( u6 A ) + USE SIGNAL ;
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
    open(path("edited.def"), "w").write(DEF)
    open(path("list.txt"), "w").write("b\n")

    result = run("hold", path("edited.def"), path("list.txt"), path("held.def"))
    expect(result.returncode == 0, "hold runs: " + (result.stdout + result.stderr).strip())
    held = open(path("held.def")).read()
    nets = re.search(r"\nNETS (\d+) ;\n(.*?)END NETS", held, re.S)
    expect(nets.group(1) == "1" and "- b " in nets.group(2) and "a\\[0\\]" not in nets.group(2),
           "only the listed net stays in NETS")
    expect("SPECIALNETS 3 ;" in held, "the two held nets join SPECIALNETS")
    # a[0]: M2 from x 1000 to 3000 with the default extension of 9 on each end, M3 up to 2500 with none,
    # the via at its point, the patch as a path of its height
    for line in ["+ ROUTED M2 18 ( 991 2000 ) ( 3009 2000 )", "NEW M3 18 ( 3000 1991 ) ( 3000 2500 )",
                 "NEW M2 0 ( 1000 2000 ) VIA23", "NEW M2 18 ( 2977 2000 ) ( 3000 2000 )"]:
        expect(line in held, "held shape: " + line)
    # clk: its M4 segment, 24 wide, gets a blockage 24 wider on each side (48 - 24); its taper gets none
    expect("BLOCKAGES 2 ;" in held, "one blockage for the rule's spacing")
    expect("- LAYER M4 + DESIGNRULEWIDTH 24 RECT ( 3964 3964 ) ( 6036 4036 ) ;" in held,
           "blockage over the M4 segment of the clock net")
    expect("NONDEFAULTRULE" not in held.split("END NONDEFAULTRULES")[1], "held nets lose their rule reference")

    # pick and check: a routed copy in which b got wires
    routed = DEF.replace("- b ( u5 Y ) ( u6 A ) + USE SIGNAL ;",
                         "- b ( u5 Y ) ( u6 A ) + USE SIGNAL\n      + ROUTED M2 ( 7000 7000 ) ( 8000 * ) ;")
    open(path("routed.def"), "w").write(routed)
    result = run("pick", path("routed.def"), path("list.txt"), path("picked.def"))
    picked = open(path("picked.def")).read()
    expect(result.returncode == 0 and "NETS 1 ;" in picked and "( 7000 7000 ) ( 8000 * )" in picked,
           "pick writes the listed net with its wires")
    open(path("spliced.def"), "w").write(routed)
    result = run("check", path("edited.def"), path("routed.def"), path("spliced.def"), path("list.txt"))
    expect(result.returncode == 0, "check passes on a right splice: " + result.stdout.strip())

    # the check must fail on a moved point of a listed net, of a held net, and on a lost net
    for what, bad in [("a moved point of the listed net", routed.replace("( 8000 * )", "( 8001 * )")),
                      ("a moved point of a held net", routed.replace("( 3000 * )", "( 3001 * )")),
                      ("a lost net", re.sub(r"    - clk .*?;\n", "", routed, flags=re.S))]:
        open(path("bad.def"), "w").write(bad)
        result = run("check", path("edited.def"), path("routed.def"), path("bad.def"), path("list.txt"))
        expect(result.returncode != 0, "check fails on " + what + ": " + (result.stdout + result.stderr).strip())

    # changed: a net off the list whose wires moved is named, a listed one is not; two files that name
    # different nets stop it
    moved = routed.replace("( 4000 4000 ) ( 6000 * )", "( 4000 4200 ) ( 6000 * )")
    open(path("moved.def"), "w").write(moved)
    result = run("changed", path("edited.def"), path("moved.def"), path("list.txt"), path("changed.txt"))
    expect(result.returncode == 0 and open(path("changed.txt")).read() == "clk\n",
           "changed names the moved clock net and not the listed one: " + result.stdout.strip())
    result = run("changed", path("edited.def"), path("routed.def"), path("list.txt"), path("changed.txt"))
    expect(result.returncode == 0 and open(path("changed.txt")).read() == "",
           "changed names nothing when only listed nets moved")
    open(path("bad.def"), "w").write(re.sub(r"    - clk .*?;\n", "", routed, flags=re.S))
    result = run("changed", path("edited.def"), path("bad.def"), path("list.txt"), path("changed.txt"))
    expect(result.returncode != 0, "changed stops on a lost net: " + (result.stdout + result.stderr).strip())

    # near: b's routed M2 wire (y 7000) lies 3 um from clk's M4 wire (y 4000), farther than the reach of 1 um,
    # so no tile; moved 500 nm above the clock wire it gives the tile around the place; a cell outline
    # beside the clock wire gives it too
    open(path("clk.txt"), "w").write("clk\n")
    run("pick", path("edited.def"), path("clk.txt"), path("restored.def"))
    run("pick", path("routed.def"), path("list.txt"), path("changed_far.def"))
    open(path("no_cells.txt"), "w").write("")
    result = run("near", path("restored.def"), path("changed_far.def"), path("no_cells.txt"), path("tiles.txt"))
    expect(result.returncode == 0 and open(path("tiles.txt")).read() == "",
           "near finds no tile for shapes 3 um apart: " + result.stdout.strip())
    near_routed = routed.replace("( 7000 7000 ) ( 8000 * )", "( 5000 4500 ) ( 8000 * )")
    open(path("near_routed.def"), "w").write(near_routed)
    run("pick", path("near_routed.def"), path("list.txt"), path("changed_near.def"))
    result = run("near", path("restored.def"), path("changed_near.def"), path("no_cells.txt"), path("tiles.txt"))
    expect(result.returncode == 0 and open(path("tiles.txt")).read() == "0 0 30000 30000\n",
           "near gives the tile of shapes 500 nm apart: " + result.stdout.strip())
    open(path("cells.txt"), "w").write("5000 4100 5500 4400\n")
    result = run("near", path("restored.def"), path("changed_far.def"), path("cells.txt"), path("tiles.txt"))
    expect(result.returncode == 0 and open(path("tiles.txt")).read() == "0 0 30000 30000\n",
           "near gives the tile of a cell beside the clock wire: " + result.stdout.strip())

    # hold stops on wiring it does not handle
    open(path("masked.def"), "w").write(DEF.replace("NEW M3 ( 3000 2000 )", "NEW M3 MASK 1 ( 3000 2000 )"))
    result = run("hold", path("masked.def"), path("list.txt"), path("held2.def"))
    expect(result.returncode != 0, "hold stops on a MASK: " + result.stderr.strip())

print("HOLD NETS TEST " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
