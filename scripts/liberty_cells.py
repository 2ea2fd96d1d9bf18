"""Cell pins and logic functions read from Liberty files."""

import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.|\\\n)*"|[A-Za-z0-9_.!\[\]\-+*\'^|&]+|[(){};:,]|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\n", "", token[1:-1])
    return token


def parse(text):
    tokens = TOKEN.findall(strip_comments(text).replace("\\\n", " "))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = unquote(tokens[position + 2])
            stack[-1].attributes[name] = value
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise ValueError(f"unexpected Liberty text near '{name} {following}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty text")
    return root


def read_cells(paths, wanted=None):
    """Map each cell name to its Liberty group, for the cells in wanted (or all)."""
    cells = {}
    for path in paths:
        text = read_text(path)
        if wanted is not None and not any(name in text for name in wanted):
            continue
        for library in parse(text).children("library"):
            for cell in library.children("cell"):
                name = cell.args[0]
                if wanted is None or name in wanted:
                    cells[name] = cell
    return cells


def pins(cell):
    """Signal pins of a cell as (name, direction, function) in Liberty order."""
    result = []
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction", "")
        if direction == "internal":
            continue
        function = pin.attributes.get("function", pin.attributes.get("state_function"))
        result.append((pin.args[0], direction, function))
    return result


def verilog_expression(function):
    """Liberty Boolean function to a Verilog expression."""
    text = function.strip()
    if "'" in text:
        raise ValueError(f"postfix negation is not handled: {function}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b[01]\b", lambda match: "1'b" + match.group(0), text)
    text = re.sub(r"([A-Za-z0-9_)\]])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", text)
    return text
