#!/bin/bash
# ============================================================================
# check_spares_cases.sh   Spare check on lost, open and unlisted spares
# ============================================================================
# The DEF must pass as it is, and fail twice when edited: once with a whole
# cluster removed, and once with one spare input taken off its tie net.
# A spare clock pin moved onto a new copy of the clock root (ROOT) must then
# pass with every input of the copy on the root's own nets, and fail with
# one input of the copy on another net.
# OPTIONS, if set, is passed on to the check (for example --unit-clock).
# With USED, the list of spares in use that OPTIONS names, the check must
# also fail when the list leaves out its last spare.

set -u
def=${DEF:?}
mix=${MIX:?}
lefs=${LEFS:?}
plan=${PLAN:?}
options=${OPTIONS:-}
used=${USED:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for file in "$def" "$mix" "$plan"; do
  [ -f "$file" ] || { echo "FAIL  sparecheck-case  no file $file"; exit 1; }
done

check() {
  # shellcheck disable=SC2086
  python3 scripts/check_spares.py --def "$1" --mix "$mix" --lef $lefs --plan "$plan" $options > "$2" 2>&1
}

# Victims: the middle cluster of the plan, and the first tied pin of the
# first kind of the first cluster
lost=$(awk '!/^#/ && NF { name[n++] = $1 } END { if (n) print name[int(n / 2)] }' "$plan")
first=$(awk '!/^#/ && NF { print $1; exit }' "$plan")
read -r kind pin < <(awk '!/^#/ && NF && $4 != "-" { split($4, pins, ","); print $1, pins[1]; exit }' "$mix")
opened=${first}_${kind:-none}_0
[ -n "$lost" ] && [ -n "${pin:-}" ] || { echo "FAIL  sparecheck-case  no cluster or tied pin to edit"; exit 1; }

# Good DEF
check "$def" "$work/good.log"
status=$?
grep -E '^(PASS|FAIL)  sparecheck ' "$work/good.log"
if [ $status -ne 0 ]; then
  echo "FAIL  sparecheck-case  the check fails on the unedited DEF (exit $status)"
  exit 1
fi

# Edited copies
python3 - "$def" "$work" "$lost" "$opened" "$pin" <<'EOF' || { echo "FAIL  sparecheck-case  DEF not edited"; exit 1; }
import re
import sys

source, work, lost, opened, pin = sys.argv[1:]
lost_pin = re.compile(r"\(\s*" + re.escape(lost) + r"_\S+\s+\S+\s*\)\s*")
opened_pin = re.compile(r"\(\s*" + re.escape(opened) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
dropped = opened_count = 0
with open(source) as handle:
    lines = handle.readlines()
section = None
cluster, single = [], []
for line in lines:
    if line.startswith(("COMPONENTS ", "NETS ")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    if section == "COMPONENTS" and line.lstrip().startswith(f"- {lost}_"):
        dropped += 1
        single.append(line)
        continue
    if section == "NETS":
        single.append(opened_pin.sub("", line))
        opened_count += single[-1] != line
        cluster.append(lost_pin.sub("", line))
    else:
        cluster.append(line)
        single.append(line)
cluster = [f"COMPONENTS {int(line.split()[1]) - dropped} ;\n" if line.startswith("COMPONENTS ") else line
           for line in cluster]
if not dropped or opened_count != 1:
    sys.exit(f"{dropped} instances of {lost}, {opened_count} connections of {opened}/{pin}")
with open(f"{work}/no_cluster.def", "w") as handle:
    handle.writelines(cluster)
with open(f"{work}/open_input.def", "w") as handle:
    handle.writelines(single)
EOF

# Bad DEFs
check "$work/no_cluster.def" "$work/no_cluster.log"
lost_status=$?
check "$work/open_input.def" "$work/open_input.log"
open_status=$?
grep -hE "^FAIL  (cluster\.$lost |input\.$opened/$pin |sparecheck )" "$work/no_cluster.log" "$work/open_input.log"

if [ $lost_status -ne 0 ] && grep -q "^FAIL  cluster\.$lost .*in the plan, not in the DEF" "$work/no_cluster.log" \
   && [ $open_status -ne 0 ] && grep -q "^FAIL  input\.$opened/$pin .*open" "$work/open_input.log"; then
  echo "PASS  sparecheck-case  the check passes the DEF, and fails on the loss of $lost and on the open $opened/$pin"
else
  echo "FAIL  sparecheck-case  the check missed the loss of $lost (exit $lost_status) or the open $opened/$pin (exit $open_status)"
  exit 1
fi
# A copy of the clock root: right with the root's input nets, wrong with its
# first input on the root's second input's net. The first clocked spare of
# the first cluster is moved onto it.
root=${ROOT:-u_clkrst.u_core_test_mux.u_mux}
read -r clocked clock_pin < <(awk '!/^#/ && NF && $5 != "-" { print $1, $5; exit }' "$mix")
moved=${first}_${clocked:-none}_0
python3 - "$def" "$work" "$root" "$moved" "${clock_pin:-none}" <<'EOF' || { echo "FAIL  sparecheck-case  DEF not edited for the copy"; exit 1; }
import re
import sys

source, work, root, moved, clock_pin = sys.argv[1:]
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(source) as handle:
    lines = handle.readlines()

# The root's master, place and input nets, and the moved pin's net
master = place = None
inputs, clock_net = {}, None
section, net = None, None
for line in lines:
    if line.startswith(("COMPONENTS ", "NETS ")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.lstrip().startswith(f"- {root} "):
        tokens = line.split()
        master = tokens[2]
        at = next(tokens.index(word) for word in ("PLACED", "FIXED") if word in tokens)
        place = " ".join(tokens[at + 2:at + 4])
    elif section == "NETS":
        if line.lstrip().startswith("- "):
            net = line.split()[1]
        for instance, pin in connection.findall(line):
            if instance == root and pin != "Y":
                inputs[pin] = net
            if instance == moved and pin == clock_pin:
                clock_net = net
if master is None or len(inputs) < 2 or clock_net is None:
    sys.exit(f"root {root}: master {master}, {len(inputs)} inputs; {moved}/{clock_pin} on net {clock_net}")
pins = sorted(inputs)


def edited(wrong):
    nets_of = dict(inputs)
    if wrong:
        nets_of[pins[0]] = inputs[pins[1]]
    out, section, net = [], None, None
    for line in lines:
        if line.startswith("COMPONENTS "):
            line = f"COMPONENTS {int(line.split()[1]) + 1} ;\n"
        elif line.startswith("NETS "):
            line = f"NETS {int(line.split()[1]) + 1} ;\n"
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            if section == "COMPONENTS":
                out.append(f"    - case_copy {master} + PLACED ( {place} ) N ;\n")
            if section == "NETS":
                out.append(f"    - case_copy_clock ( case_copy Y ) ( {moved} {clock_pin} ) + USE CLOCK ;\n")
            section = None
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                added = "".join(f"( case_copy {pin} ) " for pin in pins if nets_of[pin] == net)
                if added:
                    line = line.replace(f"- {net} ", f"- {net} {added}", 1)
            if net == clock_net:
                line = re.sub(r"\(\s*" + re.escape(moved) + r"\s+" + re.escape(clock_pin) + r"\s*\)\s*", "", line)
        out.append(line)
    return out


for name, wrong in (("right_copy", False), ("wrong_copy", True)):
    with open(f"{work}/{name}.def", "w") as handle:
        handle.writelines(edited(wrong))
EOF
check "$work/right_copy.def" "$work/right_copy.log"
right_status=$?
check "$work/wrong_copy.def" "$work/wrong_copy.log"
wrong_status=$?
grep -hE "^FAIL  clock\.$moved/" "$work/right_copy.log" "$work/wrong_copy.log" | head -3
if [ $right_status -eq 0 ] && [ $wrong_status -ne 0 ] \
   && grep -q "^FAIL  clock\.$moved/$clock_pin .*clocked from case_copy/Y" "$work/wrong_copy.log"; then
  echo "PASS  sparecheck-case  $moved/$clock_pin passes on a right copy of $root and fails on a wrong one"
else
  echo "FAIL  sparecheck-case  the copy rule passed a wrong copy of $root or failed a right one (exit $right_status, $wrong_status)"
  grep -hE "^FAIL" "$work/right_copy.log" | head -3
  exit 1
fi

[ -n "$used" ] || exit 0

# A spare in use left out of the list
[ -f "$used" ] && [[ " $options " == *" --used $used "* ]] || { echo "FAIL  sparecheck-case  OPTIONS do not name --used $used"; exit 1; }
unlisted=$(awk '!/^#/ && NF { name = $1 } END { print name }' "$used")
grep -v "^$unlisted " "$used" > "$work/used.txt"
options=${options/--used $used/--used $work/used.txt}
check "$def" "$work/unlisted.log"
unlisted_status=$?
grep -hE "^FAIL  (output|input)\.$unlisted" "$work/unlisted.log" | head -3
if [ $unlisted_status -ne 0 ] && grep -qE "^FAIL  (output|input)\.$unlisted" "$work/unlisted.log"; then
  echo "PASS  sparecheck-case  the check fails when the list of spares in use leaves out $unlisted"
  exit 0
fi
echo "FAIL  sparecheck-case  the check passed with $unlisted in use and not listed (exit $unlisted_status)"
exit 1
