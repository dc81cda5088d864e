import re

PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"wire", "assign", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # (direction, name, msb, lsb); msb is None for a scalar
        self.instances = []              # (master, name, {pin: net})


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read(path):
    """Returns the modules of a netlist by name, in file order."""
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    module.ports.append((direction, name.strip(), None if msb is None else int(msb),
                                         None if lsb is None else int(lsb)))
                continue
            if statement.split()[0] in KEYWORDS:
                if statement.startswith("assign"):
                    raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unread statement in {module.name}: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            module.instances.append((master, name.rstrip(), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
