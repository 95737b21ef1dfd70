"""DEF edits for the planted faults."""

import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"fault build: ERROR  {message}", flush=True)
    sys.exit(2)


class Layout:
    """A DEF held as text, with its NETS section split into statements."""

    def __init__(self, path):
        self.path = path
        print(f"fault build: reading {path}", flush=True)
        with open(path) as handle:
            text = handle.read()
        if not text.rstrip().endswith("END DESIGN"):
            fail(f"{path} does not end with END DESIGN")
        nets = re.search(r"^NETS \d+ ;\n", text, re.M)
        if not nets:
            fail(f"{path} has no NETS section")
        end = text.index("\nEND NETS", nets.end()) + 1
        self.head = text[:nets.end()]
        self.tail = text[end:]
        self.nets = re.split(r"(?<=;)\n(?=\s*- )", text[nets.end():end].rstrip("\n"))
        self.index = {}
        for number, statement in enumerate(self.nets):
            self.index[statement.split(None, 2)[1]] = number

    def connections(self, net):
        """(instance, pin) pairs of a net, before its first option."""
        statement = self.nets[self.index[net]]
        return CONNECTION.findall(re.split(r"\s\+\s", statement, maxsplit=1)[0])

    def set_connections(self, net, connections):
        statement = self.nets[self.index[net]]
        parts = re.split(r"(\s\+\s)", statement, maxsplit=1)
        pairs = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        head = f"    - {net} {pairs}"
        self.nets[self.index[net]] = head + ("".join(parts[1:]) if len(parts) > 1 else " ;")

    def pin_nets(self):
        """{(instance, pin): net} over every net."""
        found = {}
        for net in self.index:
            for connection in self.connections(net):
                found[connection] = net
        return found

    def move_pin(self, instance, pin, source, target):
        """Take a pin off one net and put it on another."""
        moved = (instance, pin)
        left = [c for c in self.connections(source) if c != moved]
        if len(left) == len(self.connections(source)):
            fail(f"{instance} {pin} is not on {source}")
        self.set_connections(source, left)
        self.set_connections(target, self.connections(target) + [moved])

    def write(self, path=None):
        path = path or self.path
        folder = os.path.dirname(os.path.abspath(path))
        temporary = os.path.join(folder, f".{os.path.basename(path)}.fault")
        with open(temporary, "w") as handle:
            handle.write(self.head)
            handle.write("\n".join(self.nets))
            handle.write("\n")
            handle.write(self.tail)
        os.replace(temporary, path)
        print(f"fault build: wrote {path}", flush=True)


def components(layout):
    """{instance: master} from the COMPONENTS section."""
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", layout.head, re.S | re.M)
    if not body:
        fail(f"{layout.path} has no COMPONENTS section")
    return dict(re.findall(r"^\s*- (\S+) (\S+)", body.group(1), re.M))
