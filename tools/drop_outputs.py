import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# PORT LIST
# The first module is the top, as the layout tool writes it.
open_at = text.index("(")
close_at = text.index(");", open_at)
names = [name.strip() for name in text[open_at + 1:close_at].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"no port {' '.join(missing)} in {source}")
kept = [name for name in names if name not in ports]
text = text[:open_at + 1] + ",\n    ".join(kept) + text[close_at:]

# DECLARATIONS
# Each output becomes a wire, so its driver stays and nothing outside reads it.
for port in ports:
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{port} is not declared as an output in {source}")

open(target, "w").write(text)
