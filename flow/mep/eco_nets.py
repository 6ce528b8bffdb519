import random
import re
import sys

settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
words = int(settings.get("vectors", "4096"))
mask = (1 << words) - 1
random.seed(1)

# cell functions from Liberty
functions = {}
outputs = {}
library = open(settings["lib"]).read()
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', library):
    name = cell.group(1)
    start = cell.end()
    depth = 1
    index = start
    while depth:
        character = library[index]
        depth += character == "{"
        depth -= character == "}"
        index += 1
    body = library[start:index]
    sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body)
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
        if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
            outputs.setdefault(name, []).append(pin.group(1))
            found = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
            if found and not sequential:
                functions[(name, pin.group(1))] = found.group(1)


def compile_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return eval(f"lambda v, m: ({text}) & m".replace("~", "m ^ "))


compiled = {key: compile_function(text) for key, text in functions.items()}

# the netlist: drivers and loads of every net
netlist = open(settings["netlist"]).read()
name_pattern = r"(\\\S+\s|[\w\[\]$.]+)"
instances = {}
driver = {}
loads = {}
for found in re.finditer(r"^\s*(\w+)\s+" + name_pattern + r"\s*\((.*?)\);", netlist, re.S | re.M):
    master, name, body = found.group(1), found.group(2).strip(), found.group(3)
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*" + name_pattern + r"?\s*\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs.get(master, []):
            driver[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

# every register, latch, macro and port output is a random leaf
values = {"1'b0": 0, "1'b1": mask}


def value(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top not in driver:
            values[top] = random.getrandbits(words)
            stack.pop()
            continue
        name, pin = driver[top]
        master, pins = instances[name]
        if (master, pin) not in compiled:
            values[top] = {"sg13g2_tielo": 0, "sg13g2_tiehi": mask}.get(master, random.getrandbits(words))
            stack.pop()
            continue
        missing = [net for port, net in pins.items() if port not in outputs[master] and net not in values]
        if missing:
            stack.extend(missing)
            continue
        inputs = {port: values[net] for port, net in pins.items() if port not in outputs[master]}
        values[top] = compiled[(master, pin)](inputs, mask)
        stack.pop()
    return values[net]


def register_net(register):
    for name, (master, pins) in instances.items():
        if name == register or name.startswith(register + "$"):
            return pins["Q"]
    sys.exit(f"eco nets: no register {register}")


def q(register):
    return value(register_net(register))


# A STATUS access is one address in 4,096 and needs an idle block, so half
# the vectors are drawn with the address of STATUS, and half of them with
# the block idle and a request waiting.
def bias(register, level, chosen):
    values[register_net(register)] = (mask if level else 0) & chosen | random.getrandbits(words) & ~chosen & mask


status_vectors = random.getrandbits(words)
for bit in range(2, 14):
    bias(rf"\u_axi.req_addr[{bit}]", bit == 5, status_vectors)
idle_vectors = random.getrandbits(words)
for register, level in ((r"\u_axi_up_sync.q", 1), (r"\u_regs.u_req_sync.q", 1), (r"\u_regs.state[0]", 0),
                        (r"\u_regs.state[1]", 0), (r"\u_regs.history_busy", 0)):
    bias(register, level, idle_vectors)

for net in list(driver):
    value(net)

# targets from the register block's function
start = q(r"\u_axi_up_sync.q") & q(r"\u_regs.u_req_sync.q") & ~q(r"\u_regs.state[0]") & \
    ~q(r"\u_regs.state[1]") & ~q(r"\u_regs.history_busy") & mask
address = {bit: q(rf"\u_axi.req_addr[{bit}]") for bit in range(2, 14)}
word_status = address[5]
for bit in [2, 3, 4] + list(range(6, 14)):
    word_status &= ~address[bit]
word_status &= mask
write = q(r"\u_axi.req_write")
hr_ack = q(r"\u_history.hr_ack")
targets = {
    "word": word_status,
    "start_write": start & write & ~address[13] & mask,
    "wdata_3": q(r"\u_axi.req_wdata[3]"),
    "pps": value("tb_pps_in"),
    "read_status": start & ~write & ~address[13] & word_status & ~hr_ack & mask,
}

# nets with the function of each target, and with its inverse, named as the
# database names them
def database_name(net):
    if net.startswith("\\"):
        return net[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return net


out = open(settings["out"], "w")
for name, target in targets.items():
    equal = sorted(net for net, bits in values.items() if bits == target and net in driver)
    inverse = sorted(net for net, bits in values.items() if bits == target ^ mask and net in driver)
    print(f"eco nets: {name}, {len(equal)} equal, {len(inverse)} inverse: {' '.join(equal[:8])}")
    out.write(f"set eco_equal({name}) {{{' '.join('{' + database_name(net) + '}' for net in equal)}}}\n")
    out.write(f"set eco_inverse({name}) {{{' '.join('{' + database_name(net) + '}' for net in inverse)}}}\n")


# The read-back of bit 3 joins the read value's OR tree: a net of the cone
# of rsp_rdata[3] that, with the STATUS term added, gives the new next state
# in every vector. A true term takes N | (word & q), an inverted one
# N & ~(word & q).
def evaluate(net, changed, memo):
    if net == changed[0]:
        return changed[1]
    if net in memo:
        return memo[net]
    if net not in driver or net not in cone:
        return values[net]
    name, pin = driver[net]
    master, pins = instances[name]
    inputs = {port: evaluate(other, changed, memo) for port, other in pins.items() if port not in outputs[master]}
    memo[net] = compiled[(master, pin)](inputs, mask)
    return memo[net]


data_net = instances[next(name for name in instances if name.startswith("\\u_regs.rsp_rdata[3]$"))][1]["D"]
cone = set()
frontier = [data_net]
while frontier:
    net = frontier.pop()
    if net in cone or net not in driver:
        continue
    name, pin = driver[net]
    master, pins = instances[name]
    if (master, pin) not in compiled:
        continue
    cone.add(net)
    frontier.extend(other for port, other in pins.items() if port not in outputs[master])
seen = random.getrandbits(words)
read_term = targets["read_status"] & seen
wanted = values[data_net] | read_term
term = word_status & seen
found = []
for net in sorted(cone):
    if len(loads.get(net, [])) != 1 or net == data_net:
        continue
    for polarity, changed in (("true", values[net] | term), ("inverted", values[net] & ~term & mask)):
        if evaluate(data_net, (net, changed), {}) == wanted:
            found.append(f"{{{database_name(net)}}} {polarity}")
print(f"eco nets: rsp_rdata[3] cone of {len(cone)} nets, {len(found)} take the STATUS term: {' '.join(found[:6])}")
out.write(f"set eco_read_terms {{{' '.join('{' + item + '}' for item in found)}}}\n")
out.write(f"set eco_data_net {{{database_name(data_net)}}}\n")
out.close()
