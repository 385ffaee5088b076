import re


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(text):
    """Liberty as nested dicts: {'type', 'args', 'attrs', 'groups'}."""
    tokens = _tokens(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            value = tokens[position + 2].strip('"')
            stack[-1]["attrs"][token] = value
            position += 3
            while position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                while position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return root


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    return text


def _edge(condition):
    condition = condition.strip()
    if condition.startswith("!"):
        return "negedge", condition[1:].strip("() ")
    return "posedge", condition.strip("() ")


def cell_model(cell):
    name = cell["args"][0]
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    inputs = [pin["args"][0] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    lines = ["module %s(%s);" % (name, ", ".join(inputs + [pin["args"][0] for pin in outputs]))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin["args"][0] for pin in outputs]

    for group in cell["groups"]:
        if group["type"] == "ff":
            state, state_n = group["args"][:2]
            attrs = group["attrs"]
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (state_n, state))
            events = ["posedge %s" % attrs["clocked_on"].strip("() ")]
            if attrs["clocked_on"].strip().startswith("!"):
                events = ["negedge %s" % attrs["clocked_on"].strip("!() ")]
            body = []
            if "clear" in attrs:
                edge, pin = _edge(attrs["clear"])
                events.append("%s %s" % (edge, pin))
                body.append("if (%s) %s <= 1'b0;" % (expression(attrs["clear"]), state))
            if "preset" in attrs:
                edge, pin = _edge(attrs["preset"])
                events.append("%s %s" % (edge, pin))
                body.append("if (%s) %s <= 1'b1;" % (expression(attrs["preset"]), state))
            body.append("%s <= %s;" % (state, expression(attrs["next_state"])))
            lines.append("  always @(%s)" % " or ".join(events))
            lines.append("    " + "\n    else ".join(body))
        elif group["type"] == "latch":
            state, state_n = group["args"][:2]
            attrs = group["attrs"]
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (state_n, state))
            body = []
            if "clear" in attrs:
                body.append("if (%s) %s = 1'b0;" % (expression(attrs["clear"]), state))
            if "preset" in attrs:
                body.append("if (%s) %s = 1'b1;" % (expression(attrs["preset"]), state))
            body.append("if (%s) %s = %s;" % (expression(attrs["enable"]), state, expression(attrs["data_in"])))
            lines.append("  always @*")
            lines.append("    " + "\n    else ".join(body))
        elif group["type"] == "statetable":
            # Integrated clock gates: the enable is caught while the clock is low.
            enables = [word for word in group["args"][0].split() if word != "CLK"]
            lines.append("  reg int_GATE;")
            lines.append("  always @* if (!CLK) int_GATE = %s;" % " | ".join(enables))

    for pin in outputs:
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            lines.append("  assign %s = 1'b0;" % pin["args"][0])
        else:
            lines.append("  assign %s = %s;" % (pin["args"][0], expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def stub_model(name, macro):
    ports = ["\\%s " % pin if re.search(r"\W", pin) else pin
             for pin, (direction, use) in macro.pins.items() if use not in ("POWER", "GROUND")]
    lines = ["module %s(%s);" % (name, ", ".join(ports))]
    for pin, (direction, use) in macro.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        port = "\\%s " % pin if re.search(r"\W", pin) else pin
        if direction == "OUTPUT":
            lines.append("  output %s;" % port)
            lines.append("  assign %s = 1'b0;" % port)
        else:
            lines.append("  input %s;" % port)
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty_paths, masters, macros, path):
    cells = {}
    for liberty in liberty_paths:
        with open(liberty) as handle:
            root = parse_groups(handle.read())
        for library in root["groups"]:
            for group in library["groups"]:
                if group["type"] == "cell":
                    cells.setdefault(group["args"][0], group)
    missing = []
    with open(path, "w") as handle:
        for master in sorted(masters):
            if master in cells and any(pin["attrs"].get("function") or pin["attrs"].get("state_function")
                                       for pin in cells[master]["groups"] if pin["type"] == "pin"):
                handle.write(cell_model(cells[master]) + "\n\n")
            elif master in macros:
                handle.write(stub_model(master, macros[master]) + "\n\n")
            else:
                missing.append(master)
    return missing
