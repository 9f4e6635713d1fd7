import re
import sys

# Output ports named on the command line become plain wires of the top module,
# which is the first module of the netlist.
names = set(sys.argv[1:])
text = sys.stdin.read()
start = text.index("module ")
header_end = text.index(";", start)
header = text[start:header_end]
opening = header.index("(")
ports = [port.strip() for port in header[opening + 1:header.rindex(")")].split(",")]
kept = [port for port in ports if port not in names]
header = header[:opening + 1] + ",\n    ".join(kept) + ")"

body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]
for name in names:
    body, count = re.subn(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"\1wire\2" + name + ";", body, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: no single output declaration of {name}")

sys.stdout.write(text[:start] + header + body + text[body_end:])
