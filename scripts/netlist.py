import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[(){},.=\[\]:;]")


class NetlistError(Exception):
    pass


class Netlist:
    """Flat gate-level netlist as written by the layout flow: instances, their pins and the nets on them."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in self._statements(text):
            self._read(statement)

    @staticmethod
    def _statements(text):
        tokens = [token.strip() for token in TOKEN.findall(text)]
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if statement and statement != ["endmodule"]:
            raise NetlistError("unterminated statement: " + " ".join(statement[:8]))

    def _read(self, tokens):
        head = tokens[0]
        if head == "module" or head == "wire":
            return
        if head in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = head
                else:
                    self.ports[name] = head
            return
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise NetlistError("unread assign: " + " ".join(tokens))
            self.aliases[tokens[1]] = tokens[3]
            return
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("unread statement: " + " ".join(tokens[:8]))
        cell, name = tokens[0], tokens[1]
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"unread pin list of {name}")
            pin = body[index + 1]
            depth = 0
            nets = []
            cursor = index + 3
            while True:
                token = body[cursor]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                cursor += 1
            pins[pin] = nets
            index = cursor + 1
        self.instances[name] = (cell, pins)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def loads(self):
        """net -> list of (instance, pin)"""
        table = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    table.setdefault(self.net(net), []).append((name, pin))
        return table
