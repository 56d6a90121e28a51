import re
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_spare_list(path):
    """Clusters as {index: (tie instance, tie net)}, spares as {instance: (master, cluster)}, and
    the lines that cannot be read."""
    clusters = {}
    spares = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cluster" and len(words) == 6:
            clusters[words[1]] = (words[4], words[5])
        elif words[0] == "spare" and len(words) == 4 and words[1] not in spares:
            spares[words[1]] = (words[2], words[3])
        else:
            problems.append(f"{path}:{number}: cannot read '{line}' or the spare is listed twice")
    for name, (_, cluster) in spares.items():
        if cluster not in clusters:
            problems.append(f"{name} is in cluster {cluster}, which the list does not give")
    return clusters, spares, problems


def cell_pins(models):
    """Input pins and output pins of every cell master, from the cell models."""
    pins = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)(.*?)^\s*endmodule", models.read_text(), re.M | re.S):
        ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        outputs = set()
        for names in re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M):
            outputs.update(name.strip() for name in names.split(","))
        pins[match.group(1)] = ([port for port in ports if port not in outputs], outputs)
    return pins


def netlist_instances(text):
    """Instances as {name: (master, {pin: net})} and the module's port names. Instance and net
    names lose their escape, and a bus bit keeps its index."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master not in KEYWORDS:
            instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body)})
    ports = set()
    for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in names.split(","))
    return instances, ports


def check_spares(netlist, spare_list, models):
    """Listed spares against the netlist: every input on its cluster's tie net, every output
    without a load, and each tie cell the only driver of its tie net. Returns the listed spares
    and one line per problem."""
    clusters, spares, problems = read_spare_list(spare_list)
    instances, ports = netlist_instances(netlist.read_text())
    pins = cell_pins(models)
    connections = Counter()
    drivers = Counter()
    for master, connected in instances.values():
        for pin, net in connected.items():
            connections[net] += 1
            if pin in pins.get(master, ((), ()))[1]:
                drivers[net] += 1

    # TIE CELLS
    for index, (tie, tie_net) in sorted(clusters.items()):
        master, connected = instances.get(tie, (None, {}))
        if master is None:
            problems.append(f"tie cell {tie} of cluster {index} is not in the netlist")
        elif not any(connected.get(pin) == tie_net for pin in pins.get(master, ((), ()))[1]):
            problems.append(f"tie cell {tie} of cluster {index} does not drive {tie_net}")
        elif drivers[tie_net] > 1:
            problems.append(f"tie net {tie_net} of cluster {index} has {drivers[tie_net]} drivers")

    # SPARES
    for name, (master, cluster) in sorted(spares.items()):
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
            continue
        found, connected = instances[name]
        if found != master:
            problems.append(f"{name} is a {found}, where the list gives {master}")
        if found not in pins:
            problems.append(f"{name} is a {found}, which has no cell model")
            continue
        tie_net = clusters.get(cluster, ("", ""))[1]
        inputs, outputs = pins[found]
        for pin in inputs:
            net = connected.get(pin, "")
            if net != tie_net:
                problems.append(f"{name}: pin {pin} is on {net or 'no net'}, not on its tie net {tie_net}")
        for pin in sorted(outputs):
            net = connected.get(pin, "")
            if net and (connections[net] > 1 or net.split("[")[0] in ports):
                problems.append(f"{name}: output {pin} drives {net}")
    return spares, problems
