import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--move", nargs=3, action="append", required=True, metavar=("INSTANCE", "PIN", "NET"),
                    help="take the pin off its net and put it on NET, which is made when the DEF has none")
args = parser.parse_args()

lines = open(args.def_in).read().split("\n")
start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

# nets as their first and last line
nets = {}
index = start + 1
while index < end:
    found = re.match(r"\s*- (\S+)", lines[index])
    if not found:
        sys.exit(f"line {index + 1} does not start a net: {lines[index][:80]}")
    last = index
    while not lines[last].rstrip().endswith(";"):
        last += 1
    nets[found.group(1)] = (index, last)
    index = last + 1

added = {}
for instance, pin, target in args.move:
    connection = f"( {instance} {pin} )"
    owners = [name for name, (first, last) in nets.items()
              if any(connection in lines[line] for line in range(first, last + 1))]
    if len(owners) > 1:
        sys.exit(f"{connection} is on {len(owners)} nets")
    if not owners:
        owners = ["no net"]
    else:
        first, last = nets[owners[0]]
        for line in range(first, last + 1):
            lines[line] = lines[line].replace(" " + connection, "", 1)
    if target in nets:
        first, _ = nets[target]
        lines[first] = lines[first].replace(f"- {target}", f"- {target} {connection}", 1)
    else:
        added.setdefault(target, []).append(connection)
    print(f"{instance}/{pin}: {owners[0]} to {target}")

# new nets go at the end of the section, counted in its header
if added:
    count = int(lines[start].split()[1])
    lines[start] = f"NETS {count + len(added)} ;"
    lines[end:end] = [f"    - {name} {' '.join(connections)} + USE SIGNAL ;" for name, connections in added.items()]
open(args.def_out, "w").write("\n".join(lines))
