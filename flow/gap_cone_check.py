import re
import sys
from pathlib import Path

NETLIST = Path(sys.argv[1])
LIBERTY = Path(sys.argv[2])
CHECKS = sys.argv[3:]  # channel:net

# LIBERTY FUNCTIONS
text = LIBERTY.read_text()
cells = {}
for match in re.finditer(r'\n\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)\s*\{', text):
    cells[match.group(1)] = match.end()
starts = sorted(cells.values())
functions = {}
sequential = set()
for name, start in cells.items():
    following = [s for s in starts if s > start]
    body = text[start:following[0] if following else len(text)]
    if re.search(r'\n\s*(ff|latch|statetable)\s*\(', body):
        sequential.add(name)
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
        function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
        if function and re.search(r'direction\s*:\s*"?output', pin.group(2)):
            functions.setdefault(name, {})[pin.group(1)] = function.group(1)

def parse(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^*+'01]", expression)
    position = 0
    def peek():
        return tokens[position] if position < len(tokens) else None
    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]
    def disjunction():
        node = exclusive()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, exclusive())
        return node
    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node
    def conjunction():
        node = factor()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', '^', ')')):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, factor())
        return node
    def factor():
        token = take()
        if token == '!':
            node = ('not', factor())
        elif token == '(':
            node = disjunction()
            assert take() == ')'
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node
    tree = disjunction()
    assert position == len(tokens), expression
    return tree

def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == 'and' else left | right if kind == 'or' else left ^ right

# NETLIST
source = NETLIST.read_text()
instances = {}
driver = {}
instance_pattern = re.compile(r'\n\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
connection_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
for match in instance_pattern.finditer(source):
    cell, name, body = match.groups()
    pins = {pin: (net or '').strip() for pin, net in connection_pattern.findall(body)}
    name = name.lstrip('\\')
    instances[name] = (cell, pins)
    for pin in functions.get(cell, {}):
        if pin in pins and pins[pin]:
            driver[pins[pin].lstrip('\\')] = (name, pin)
    if cell in sequential:
        for pin in ('Q', 'Q_N', 'GCLK'):
            if pins.get(pin):
                driver[pins[pin].lstrip('\\')] = (name, pin)
print(f"netlist: {len(instances)} instances, {len(driver)} driven nets")

def leaves(net, seen):
    net = net.lstrip('\\')
    if net in seen:
        return seen[net]
    if net not in driver:
        seen[net] = {net}
        return seen[net]
    name, pin = driver[net]
    cell, pins = instances[name]
    if cell in sequential:
        seen[net] = {net}
        return seen[net]
    result = set()
    for input_pin in set(re.findall(r'[A-Za-z_]\w*', functions[cell][pin])):
        result |= leaves(pins[input_pin], seen)
    seen[net] = result
    return result

def value(net, values, mask, memo):
    net = net.lstrip('\\')
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    name, pin = driver[net]
    cell, pins = instances[name]
    function = parse(functions[cell][pin])
    inputs = {p: value(pins[p], values, mask, memo) for p in set(re.findall(r'[A-Za-z_]\w*', functions[cell][pin]))}
    memo[net] = evaluate(function, inputs, mask)
    return memo[net]

# CHECKS
status = 0
for check in CHECKS:
    channel, net = check.split(':')
    prefix = f'u_channel{channel}.u_sample_fifo.'
    flop = instances[prefix + 'write_gap$_DFFE_PP1P_']
    old_data = flop[1]['D'].lstrip('\\')
    cone = sorted(leaves(net, {}) | leaves(old_data, {}))
    print(f"channel {channel}: flop {flop[0]} D={old_data} CLK={flop[1]['CLK']} SET_B={flop[1].get('SET_B')}")
    print(f"channel {channel}: {len(cone)} leaves: {' '.join(cone)}")

    def pick(fragment):
        found = [leaf for leaf in cone if leaf.endswith(fragment)]
        if len(found) != 1:
            print(f"FAIL channel {channel}: leaf {fragment} found {found}")
            sys.exit(1)
        return found[0]
    gap = prefix + 'write_gap'
    write_gray = [pick(f'{prefix}write_gray[{bit}]') for bit in range(4)]
    synced = [pick(f'{prefix}u_read_pointer_sync.q[{bit}]') for bit in range(4)]
    enable = pick(f'{prefix}u_enable_sync.q')
    flush = pick(f'{prefix}u_core_reset_sync.q')
    known = set(write_gray + synced + [enable, flush, gap])
    others = [leaf for leaf in cone if leaf not in known]
    if len(others) != 1 or not others[0].startswith(f'u_channel{channel}.'):
        print(f"FAIL channel {channel}: unexpected leaves {others}")
        status = 1
        continue
    valid = others[0]
    order = write_gray + synced + [enable, flush, valid, gap]
    count = len(order)
    mask = (1 << (1 << count)) - 1
    values = {}
    for index, leaf in enumerate(order):
        pattern = 0
        for combination in range(1 << count):
            if combination >> index & 1:
                pattern |= 1 << combination
        values[leaf] = pattern
    gray = [values[leaf] for leaf in write_gray]
    read = [values[leaf] for leaf in synced]
    full = mask
    for bit in range(4):
        target = read[bit] ^ mask if bit >= 2 else read[bit]
        full &= mask ^ (gray[bit] ^ target)
    accept = values[valid] & values[enable] & (mask ^ values[flush]) & (mask ^ full)
    memo = {}
    new_net = value(net, values, mask, memo)
    old_function = value(old_data, values, mask, memo)
    new_expected = mask ^ accept
    old_expected = (mask ^ accept) & (values[valid] | values[gap])
    new_ok = new_net == new_expected
    old_ok = old_function == old_expected
    differ = bin(new_net ^ new_expected).count('1')
    print(f"channel {channel}: valid leaf {valid}")
    print(f"channel {channel}: {net} == ~write_accept over {1 << count} values: {'PASS' if new_ok else f'FAIL ({differ} differ)'}")
    print(f"channel {channel}: old D {old_data} == ~write_accept & (wr_valid | write_gap): {'PASS' if old_ok else 'FAIL'}")
    if not (new_ok and old_ok):
        status = 1
sys.exit(status)
