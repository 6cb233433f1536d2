import re
import sys

import klayout.rdb as rdb

topcell, report, log = sys.argv[1:4]

# A run that stopped early leaves the report short, so the log must show
# the last rule.
with open(log) as channel:
    text = channel.read()
if "Executing rule Ant.i" not in text:
    print("ANTENNA FAIL %s: the deck did not reach its last rule (Ant.i)" % topcell)
    sys.exit(1)

database = rdb.ReportDatabase("")
try:
    database.load(report)
except Exception as error:
    print("ANTENNA FAIL %s: report %s not read: %s" % (topcell, report, error))
    sys.exit(1)

categories = [category.name() for category in database.each_category()]
if not any(name.startswith("Ant.b_") for name in categories):
    print("ANTENNA FAIL %s: the report has no Ant.b category" % topcell)
    sys.exit(1)

# GATES OVER THE LIMIT
# A gate shows once for every layer at which its cumulative ratio is over;
# its highest ratio is the one reported.
gates = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    values = list(item.each_value())
    shape = values[0].to_s()
    ratios = []
    for value in values[1:]:
        match = re.match(r"float: (\S+)$", value.to_s())
        if not match:
            print("ANTENNA FAIL %s: unread value '%s' in %s" % (topcell, value.to_s(), rule))
            sys.exit(1)
        ratios.append(float(match.group(1)))
    box = re.match(r"polygon: \(([-0-9.]+),([-0-9.]+);", shape)
    if not box or not ratios:
        print("ANTENNA FAIL %s: unread marker '%s' in %s" % (topcell, shape, rule))
        sys.exit(1)
    where = (float(box.group(1)), float(box.group(2)))
    ratio, rules = gates.get(where, (0.0, []))
    gates[where] = (max(ratio, max(ratios)), rules + [rule])

for (x, y), (ratio, rules) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:40]:
    print("ANTENNA GATE %s at %.3f %.3f um: ratio %.1f (%s)" % (topcell, x, y, ratio, ", ".join(sorted(set(rules)))))
if gates:
    print("ANTENNA FAIL %s: %d gate shapes over the limit, worst ratio %.1f" % (topcell, len(gates), max(ratio for ratio, _ in gates.values())))
    sys.exit(1)
print("ANTENNA PASS %s: no gate over the limit in the stricter deck" % topcell)
