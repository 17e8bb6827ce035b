# Scan chain tracing

import re

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.domain = None
        self.error = None
        self.flops = []
        self.blocks = []

    def fail(self, reason):
        if self.error is None:
            self.error = reason

    def record(self):
        return {"chain": self.index, "length": self.length, "domain": self.domain, "error": self.error}


class Connectivity:
    """Drivers and loads of every net of one module"""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)
        self.driver = {}
        self.loads = {}
        self.pin_nets = {}

        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit, None)
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))

        for instance in module.instances:
            master = masters.get(instance.master)
            if master is None:
                raise KeyError(f"no model for {instance.master} (instance {instance.name})")
            for pin, nets in instance.pins.items():
                bits = master.port_bits(pin)
                if len(bits) != len(nets):
                    raise ValueError(f"{instance.name}.{pin}: {len(nets)} nets on a {len(bits)} bit pin")
                direction = master.directions.get(pin)
                if direction is None:
                    raise KeyError(f"{instance.master} has no pin {pin}")
                for bit, net in zip(bits, nets):
                    net = self.find(net)
                    self.pin_nets[(instance.name, bit)] = net
                    if direction == "output":
                        self.driver[net] = ("pin", instance, bit)
                    else:
                        self.loads.setdefault(net, []).append(("pin", instance, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, instance, bit):
        return self.pin_nets.get((instance.name, bit))


def cell_kind(master):
    """Role of a cell on scan and clock paths, from its pins and function"""
    pins = set(master.ports)
    if {"SCD", "SCE", "Q", "CLK"} <= pins:
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    if master.buffer is not None:
        return "buffer"
    if master.sequential:
        return "flop"
    return "logic"


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.masters = dict(cells)
        self.masters.update(modules)
        self.results = {}

    def kind(self, instance):
        if instance.master in self.modules:
            return "block"
        return cell_kind(self.masters[instance.master])

    def trace(self, name):
        """Chains of a module, with its lower blocks traced first"""
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        for instance in module.instances:
            if instance.master in self.modules:
                self.trace(instance.master)
        net = Connectivity(module, self.masters)
        result = ModuleChains(self, module, net)
        result.run()
        self.results[name] = result
        return result


class ModuleChains:
    def __init__(self, tracer, module, connectivity):
        self.tracer = tracer
        self.module = module
        self.net = connectivity
        self.chains = {}
        self.errors = []
        self.clock_cache = {}
        self.owner = {}

    def follow(self, start):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
        found = []
        pending = [(start, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, target, bit in self.net.loads.get(net, []):
                if kind == "port":
                    if SCAN_OUT.match(target):
                        found.append(("port", target, inverted))
                    continue
                role = self.tracer.kind(target)
                if role == "buffer":
                    master = self.tracer.masters[target.master]
                    source, output, inverting = master.buffer
                    if bit == source:
                        pending.append((self.net.net(target, output), inverted ^ inverting))
                elif role == "scan_flop" and bit == "SCD":
                    found.append(("flop", target, inverted))
                elif role == "block" and SCAN_IN.match(bit):
                    found.append(("block", (target, bit), inverted))
        return found

    def clock_root(self, net):
        """Port that clocks a net through buffers, inverters and clock gates"""
        if net in self.clock_cache:
            return self.clock_cache[net]
        root = "a loop"
        current = net
        seen = set()
        while current not in seen:
            seen.add(current)
            driver = self.net.driver.get(current)
            if driver is None:
                root = "undriven"
                break
            kind, target, bit = driver
            if kind == "port":
                root = target
                break
            role = self.tracer.kind(target)
            master = self.tracer.masters[target.master]
            if role == "buffer":
                current = self.net.net(target, master.buffer[0])
            elif role == "clock_gate":
                current = self.net.net(target, "CLK")
            else:
                root = f"logic {target.name}"
                break
        self.clock_cache[net] = root
        return root

    def describe(self, element):
        kind, target, _ = element
        if kind == "port":
            return target
        if kind == "flop":
            return target.name
        return f"{target[0].name}/{target[1]}"

    def run(self):
        module = self.module
        inputs = [bit for port in module.ports for bit in module.port_bits(port)
                  if SCAN_IN.match(bit) and module.directions.get(port) == "input"]
        if not inputs:
            self.errors.append(f"{module.name} has no scan_in port")
        for bit in inputs:
            index = int(SCAN_IN.match(bit).group(1))
            chain = Chain(index)
            self.chains[index] = chain
            self.walk(chain, self.net.find(bit))
        self.check_coverage()

    def walk(self, chain, net):
        last = f"scan_in[{chain.index}]"
        inverted = False
        visited = set()
        while True:
            found = self.follow(net)
            if not found:
                chain.fail(f"ends at {last} after {chain.length} flops without reaching a scan output")
                return
            if len(found) > 1:
                names = ", ".join(self.describe(element) for element in found[:3])
                chain.fail(f"splits at {last} into {len(found)} scan inputs ({names})")
                return
            kind, target, flip = found[0]
            inverted ^= flip

            if kind == "port":
                if target != f"scan_out[{chain.index}]":
                    chain.fail(f"ends on {target}")
                if inverted:
                    chain.fail("inverts the stream")
                return

            if kind == "flop":
                if target.name in visited:
                    chain.fail(f"loops back to {target.name}")
                    return
                visited.add(target.name)
                self.owner[target.name] = chain.index
                chain.flops.append(target.name)
                chain.length += 1
                self.set_domain(chain, self.clock_root(self.net.net(target, "CLK")), target.name)
                net = self.net.net(target, "Q")
                last = target.name
                continue

            instance, pin = target
            key = (instance.name, pin)
            if key in visited:
                chain.fail(f"loops back to {instance.name}/{pin}")
                return
            visited.add(key)
            self.owner[key] = chain.index
            lower = self.tracer.results[instance.master]
            lower_index = int(SCAN_IN.match(pin).group(1))
            lower_chain = lower.chains.get(lower_index)
            if lower_chain is None or lower_chain.error is not None:
                chain.fail(f"passes through {instance.name} chain {lower_index}, which is broken")
                return
            chain.blocks.append(key)
            chain.length += lower_chain.length
            domain_net = self.net.net(instance, lower_chain.domain)
            self.set_domain(chain, self.clock_root(domain_net) if domain_net else "undriven",
                            f"{instance.name} chain {lower_index}")
            net = self.net.net(instance, f"scan_out[{lower_index}]")
            last = f"{instance.name}/scan_out[{lower_index}]"
            if net is None:
                chain.fail(f"{last} is unconnected")
                return

    def set_domain(self, chain, root, where):
        if chain.domain is None:
            chain.domain = root
        elif chain.domain != root:
            chain.fail(f"crosses from {chain.domain} to {root} at {where}")

    def check_coverage(self):
        """Every scan flop and every lower chain on exactly one chain"""
        unscanned = []
        stray = []
        for instance in self.module.instances:
            role = self.tracer.kind(instance)
            if role == "flop":
                unscanned.append(instance.name)
            elif role == "scan_flop" and instance.name not in self.owner:
                if not self.charge(instance.name, self.net.net(instance, "SCD")) and \
                        not self.charge_forward(instance.name, self.net.net(instance, "Q")):
                    stray.append(instance.name)
            elif role == "block":
                for index in self.tracer.results[instance.master].chains:
                    pin = f"scan_in[{index}]"
                    name = f"{instance.name} chain {index}"
                    if (instance.name, pin) in self.owner or self.charge(name, self.net.net(instance, pin)):
                        continue
                    if not self.charge_forward(name, self.net.net(instance, f"scan_out[{index}]")):
                        stray.append(name)
        if unscanned:
            self.errors.append(f"{len(unscanned)} flops have no scan twin ({', '.join(unscanned[:3])})")
        if stray:
            self.errors.append(f"{len(stray)} scan flops or block chains are on no chain ({', '.join(stray[:3])})")

    def charge(self, name, net):
        """Charge a flop on no chain to the chain whose scan path leads to it, through other such flops"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.net.driver.get(net)
            if driver is None or driver[0] == "port":
                return False
            instance, bit = driver[1], driver[2]
            role = self.tracer.kind(instance)
            if role == "buffer":
                net = self.net.net(instance, self.tracer.masters[instance.master].buffer[0])
                continue
            if role == "block":
                owner = self.owner.get((instance.name, bit.replace("scan_out", "scan_in")))
            else:
                owner = self.owner.get(instance.name)
            if owner is not None:
                self.chains[owner].fail(f"{name} hangs off it at {instance.name}")
                return True
            if role == "block" and SCAN_OUT.match(bit):
                net = self.net.net(instance, bit.replace("scan_out", "scan_in"))
            elif role == "scan_flop" and bit == "Q":
                net = self.net.net(instance, "SCD")
            else:
                return False
        return False

    def charge_forward(self, name, net):
        """Charge a flop on no chain to the scan output that its own scan path reaches"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = self.follow(net)
            if len(found) != 1:
                return False
            kind, target, _ = found[0]
            if kind == "port":
                index = int(SCAN_OUT.match(target).group(1))
                if index not in self.chains:
                    return False
                self.chains[index].fail(f"{name} reaches {target} but not from scan_in[{index}]")
                return True
            if kind == "flop":
                net = self.net.net(target, "Q")
            else:
                instance, pin = target
                net = self.net.net(instance, pin.replace("scan_in", "scan_out"))
        return False
