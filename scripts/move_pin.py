import re
import sys

source, target, pin = sys.argv[1:]
text = open(source).read()
start = text.index(f"- {pin} ")
end = text.index(";", start)
moved, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \)", r"+ \1 ( 0 \2 )", text[start:end])
if count != 1:
    sys.exit(f"move_pin: no placed pin {pin} in {source}")
open(target, "w").write(text[:start] + moved + text[end:])
print(f"move_pin: {pin} moved to the west edge in {target}")
