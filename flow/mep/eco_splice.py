import re
import sys

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])


def sections(path):
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"eco splice: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", body, re.S | re.M):
        name = entry.split(None, 2)[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(start.group(1)):
        sys.exit(f"eco splice: {path} declares {start.group(1)} nets and holds {len(order)}")
    return text[:start.start()], entries, order, text[end.start():]


base_head, base, base_order, base_tail = sections(settings["base"])
routed_head, routed, routed_order, routed_tail = sections(settings["routed"])
nets = open(settings["nets"]).read().split()
removed = settings.get("removed", "").split()


# The routing session moves no cell, so every section but the nets is the
# base's; the held nets' wire went in that session, so only the routed ones
# are taken from it.
def components(text):
    found = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", text, re.S | re.M)
    return found.group(0) if found else None


if components(base_head) is None or components(base_head) != components(routed_head):
    sys.exit("eco splice: the routing session's components differ from the base's")
for name in nets:
    if name not in routed:
        sys.exit(f"eco splice: the routing session has no net {name}")
for name in removed:
    if name not in base or name in routed:
        sys.exit(f"eco splice: removed net {name} is not in the base alone")

order = [name for name in base_order if name not in removed]
order += [name for name in nets if name not in base]
output = open(settings["out"], "w")
output.write(base_head)
output.write(f"NETS {len(order)} ;\n")
for name in order:
    output.write(routed[name] if name in nets else base[name])
output.write(base_tail)
output.close()
changed = sum(name in base for name in nets)
print(f"eco splice: {len(order)} nets, {changed} rerouted, {len(nets) - changed} new, {len(removed)} removed, "
      f"{len(order) - len(nets)} held as in the base")
