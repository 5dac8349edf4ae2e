"""Abstract comparison: outline and pins of two LEF views of the block"""
import re
import sys


def read_abstract(path):
    """The macro's size, origin and class, and each pin's direction, use and shapes."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"lef compare: no MACRO in {path}\nLEF COMPARE FAIL")
    body = macro.group(2)
    outline = re.findall(r"^\s*(SIZE .*?;|ORIGIN .*?;|CLASS .*?;|FOREIGN .*?;)", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        pins[name] = [" ".join(line.split()) for line in pin.splitlines() if line.strip()]
    return macro.group(1), outline, pins


first, second = sys.argv[1:3]
print(f"lef compare: {first} against {second}")
name_a, outline_a, pins_a = read_abstract(first)
name_b, outline_b, pins_b = read_abstract(second)
errors = 0
if name_a != name_b:
    print(f"  macro {name_a} against {name_b}")
    errors += 1
if outline_a != outline_b:
    print(f"  outline {outline_a} against {outline_b}")
    errors += 1
for pin in sorted(set(pins_a) | set(pins_b)):
    if pins_a.get(pin) != pins_b.get(pin):
        print(f"  pin {pin} differs")
        errors += 1
print(f"lef compare: {len(pins_a)} and {len(pins_b)} pins, outline {' '.join(outline_a)}")
if errors or not pins_a:
    print(f"LEF COMPARE FAIL: {errors} differences")
    sys.exit(1)
print("LEF COMPARE PASS")
