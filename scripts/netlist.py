import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


class NetlistError(Exception):
    pass


# CELL LIBRARY
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"{path} can't be read: {error}")
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "outputs": set(), "inputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                master[kind].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise NetlistError("no cell found in the LEF files")
    return masters


# NETLIST
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif name or number:
            yield name or number
        elif other:
            yield other


def net_names(expression):
    # A connection is a net, a bit of a bus, a constant (None) or a concatenation of these.
    names = []
    index = 0
    while index < len(expression):
        word = expression[index]
        if word in "{},":
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1] == "[":
            closing = expression.index("]", index)
            names.append(word + "[" + "".join(expression[index + 2:closing]) + "]")
            index = closing + 1
            continue
        names.append(None if re.match(r"^\d", word) else word)
        index += 1
    return names


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path} can't be read: {error}")
    stream = list(tokens(text))
    if "module" not in stream:
        raise NetlistError(f"{path} holds no module")
    instances = []
    assigns = []
    inputs = set()
    position = stream.index("module")
    while position < len(stream) and stream[position] != ";":
        position += 1
    position += 1
    while position < len(stream):
        word = stream[position]
        if word == "endmodule":
            break
        end = stream.index(";", position)
        statement = stream[position:end]
        position = end + 1
        if word in ("wire", "output", "inout", "reg", "supply0", "supply1"):
            continue
        if word == "input":
            inputs.update(item for item in statement[1:] if item not in "[]:," and not item.isdigit())
            continue
        if word == "assign":
            equal = statement.index("=")
            assigns.append((net_names(statement[1:equal]), net_names(statement[equal + 1:])))
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"{path}: statement not understood near '{' '.join(statement[:6])}'")
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == "." and statement[index + 2] == "(":
                pin = statement[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                pins[pin] = net_names(statement[index + 3:close])
                index = close + 1
            else:
                index += 1
        instances.append((master, name, pins))
    if not instances:
        raise NetlistError(f"{path} holds no cell")
    return instances, assigns, inputs
