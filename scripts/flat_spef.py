#!/usr/bin/env python3
"""Flat SPEF of the top with its banks, for flat timing (scripts/flat_timing.tcl).

The top's SPEF ends each net that crosses a bank pin at the bank's instance pin, and the
bank's SPEF ends it at the bank's port. Read one after the other, the timer keys both parts
by the same top-level net and keeps the last one read, so a net across a bank pin was timed
with one part of its wire only (run top 25: the flat hold path out of a bank read -27.5 ps,
and +55.7 ps with the bank's timing views on the same extraction). Here each such net is
written as one net: the top's part, and the part in each bank instance on it, joined at a
node where the bank pin stood. Every other net of the bank is written once for each
instance, under the instance's name.

usage: flat_spef.py TOP_SPEF BANK_SPEF BANK_MASTER OUT_SPEF
"""
import sys

JUNCTION_BASE = 1000000


def read_spef(path):
    """Header lines, name map, ports and nets (name, cap, conn, caps, ress) of one SPEF."""
    header, names, ports, nets = [], {}, [], []
    section = 'header'
    net = None
    with open(path) as spef:
        for line in spef:
            text = line.rstrip('\n')
            if not text.strip():
                continue
            if text.startswith('*NAME_MAP'):
                section = 'names'
                continue
            if text.startswith('*PORTS'):
                section = 'ports'
                continue
            if text.startswith('*D_NET'):
                fields = text.split()
                if len(fields) != 3:
                    raise SystemExit(f'{path}: unreadable net header: {text}')
                net = {'name': fields[1], 'cap': float(fields[2]), 'conn': [], 'cap_lines': [], 'res_lines': []}
                section = 'net'
                part = None
                continue
            if section == 'header':
                header.append(text)
            elif section == 'names':
                index, name = text.split(None, 1)
                names[index.lstrip("*")] = name.strip()
            elif section == 'ports':
                ports.append(text.split())
            elif section == 'net':
                if text in ('*CONN', '*CAP', '*RES'):
                    part = text
                elif text == '*END':
                    nets.append(net)
                    net = None
                    section = 'between'
                elif part == '*CONN':
                    net['conn'].append(text.split())
                elif part == '*CAP':
                    net['cap_lines'].append(text.split())
                elif part == '*RES':
                    net['res_lines'].append(text.split())
                else:
                    raise SystemExit(f'{path}: unreadable line in net {net["name"]}: {text}')
            elif section == 'between':
                raise SystemExit(f'{path}: unreadable line between nets: {text}')
    if net is not None:
        raise SystemExit(f'{path}: net {net["name"]} has no *END')
    return header, names, ports, nets


def resolve(token, names):
    """A name-mapped token as (name, suffix or None)."""
    head, sep, tail = token.partition(':')
    if head.startswith('*'):
        if head[1:] not in names:
            raise SystemExit(f'no name for {head}')
        head = names[head[1:]]
    return head, (tail if sep else None)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top_path, bank_path, bank_master, out_path = sys.argv[1:]
    top_header, top_names, top_ports, top_nets = read_spef(top_path)
    bank_header, bank_names, bank_ports, bank_nets = read_spef(bank_path)
    for unit in ('*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT', '*DIVIDER', '*DELIMITER', '*BUS_DELIMITER'):
        top_unit = [line for line in top_header if line.startswith(unit)]
        bank_unit = [line for line in bank_header if line.startswith(unit)]
        if not top_unit or top_unit != bank_unit:
            raise SystemExit(f'{unit} differs or is missing: {top_unit} in {top_path}, {bank_unit} in {bank_path}')
    bank_port_names = {fields[0] if not fields[0].startswith('*') else bank_names[fields[0][1:]]
                       for fields in bank_ports}
    if not bank_port_names:
        raise SystemExit(f'{bank_path} has no ports')

    # bank nets by the ports they reach
    bank_net_of_port = {}
    for index, net in enumerate(bank_nets):
        for fields in net['conn']:
            if fields[0] == '*P':
                port, _ = resolve(fields[1], bank_names)
                bank_net_of_port[port] = index

    # bank instances: instance pins whose cell is the bank master
    instances = set()
    crossing = {}  # top net index -> [(instance, port)]
    for index, net in enumerate(top_nets):
        for fields in net['conn']:
            if fields[0] == '*I' and '*D' in fields and fields[fields.index('*D') + 1] == bank_master:
                instance, port = resolve(fields[1], top_names)
                instances.add(instance)
                crossing.setdefault(index, []).append((instance, port))
    if not instances:
        raise SystemExit(f'{top_path} has no pin of a {bank_master} instance')
    instances = sorted(instances)

    # nets joined across bank pins: union of ('top', i) and ('bank', instance, j)
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(a, b):
        parent[find(a)] = find(b)

    for index, pins in crossing.items():
        for instance, port in pins:
            if port not in bank_port_names:
                raise SystemExit(f'{top_path}: {instance} pin {port} is not a port of {bank_path}')
            if port in bank_net_of_port:
                union(('top', index), ('bank', instance, bank_net_of_port[port]))
    groups = {}
    for key in list(parent):
        groups.setdefault(find(key), []).append(key)
    joined_bank = {key for members in groups.values() for key in members if key[0] == 'bank'}

    # node names, fully resolved; a bank pin becomes a junction node of the top net
    junctions = {}

    def junction(instance, port, top_net):
        key = (instance, port)
        if key not in junctions:
            junctions[key] = f'{top_net}:{JUNCTION_BASE + len(junctions)}'
        return junctions[key]

    bank_pin_nets = {}
    for index, pins in crossing.items():
        for instance, port in pins:
            bank_pin_nets[(instance, port)] = top_nets[index]['name']

    def top_node(token):
        name, suffix = resolve(token, top_names)
        if suffix is None:
            return name
        if (name, suffix) in bank_pin_nets:
            return junction(name, suffix, resolve(bank_pin_nets[(name, suffix)], top_names)[0])
        return f'{name}:{suffix}'

    def bank_node(token, instance, net_name):
        name, suffix = resolve(token, bank_names)
        if suffix is None:
            if name in bank_port_names:
                top_net = bank_pin_nets.get((instance, name))
                if top_net is None:
                    # a bank port left open at the top: a node of the port's own net in the bank,
                    # which a coupling capacitor of another net may name first
                    own = net_name
                    if name in bank_net_of_port:
                        own = resolve(bank_nets[bank_net_of_port[name]]['name'], bank_names)[0]
                    return junction(instance, name, f'{instance}/{own}')
                return junction(instance, name, resolve(top_net, top_names)[0])
            raise SystemExit(f'{bank_path}: node {token} is neither a pin nor a port')
        return f'{instance}/{name}:{suffix}'

    with open(out_path, 'w') as out:
        for line in top_header:
            out.write(line + '\n')
        out.write('\n*PORTS\n')
        for fields in top_ports:
            out.write(' '.join([resolve(fields[0], top_names)[0]] + fields[1:]) + '\n')
        out.write('\n')
        written = 0

        def write_net(name, cap, conn, caps, ress):
            nonlocal written
            out.write(f'*D_NET {name} {cap:.6g}\n*CONN\n')
            for fields in conn:
                out.write(' '.join(fields) + '\n')
            out.write('*CAP\n')
            for number, fields in enumerate(caps, 1):
                out.write(' '.join([str(number)] + fields) + '\n')
            out.write('*RES\n')
            for number, fields in enumerate(ress, 1):
                out.write(' '.join([str(number)] + fields) + '\n')
            out.write('*END\n\n')
            written += 1

        def top_part(net):
            conn = []
            for fields in net['conn']:
                if fields[0] == '*I' and '*D' in fields and fields[fields.index('*D') + 1] == bank_master:
                    continue
                conn.append([fields[0], top_node(fields[1])] + fields[2:])
            caps = [[top_node(token) for token in fields[1:-1]] + [fields[-1]] for fields in net['cap_lines']]
            ress = [[top_node(fields[1]), top_node(fields[2]), fields[3]] for fields in net['res_lines']]
            return conn, caps, ress

        def bank_part(net, instance):
            own = resolve(net['name'], bank_names)[0]
            conn = []
            for fields in net['conn']:
                if fields[0] == '*P':
                    continue
                conn.append([fields[0], bank_node(fields[1], instance, own)] + fields[2:])
            caps = [[bank_node(token, instance, own) for token in fields[1:-1]] + [fields[-1]] for fields in net['cap_lines']]
            ress = [[bank_node(fields[1], instance, own), bank_node(fields[2], instance, own), fields[3]] for fields in net['res_lines']]
            return conn, caps, ress

        # the top's nets, each with the bank parts joined to it
        several = 0
        for index, net in enumerate(top_nets):
            key = ('top', index)
            members = groups.get(find(key), [key]) if key in parent else [key]
            tops = sorted(member[1] for member in members if member[0] == 'top')
            if tops[0] != index:
                continue
            if len(tops) > 1:
                several += 1
            conn, caps, ress, cap = [], [], [], 0.0
            for member in sorted(members, key=str):
                if member[0] == 'top':
                    part = top_part(top_nets[member[1]])
                    cap += top_nets[member[1]]['cap']
                else:
                    part = bank_part(bank_nets[member[2]], member[1])
                    cap += bank_nets[member[2]]['cap']
                conn += part[0]
                caps += part[1]
                ress += part[2]
            write_net(resolve(net['name'], top_names)[0], cap, conn, caps, ress)
        # the banks' own nets, once for each instance
        for instance in instances:
            for index, net in enumerate(bank_nets):
                if ('bank', instance, index) in joined_bank:
                    continue
                conn, caps, ress = bank_part(net, instance)
                write_net(f'{instance}/{resolve(net["name"], bank_names)[0]}', net['cap'], conn, caps, ress)
    print(f'flat SPEF: {written} nets, {len(instances)} {bank_master} instances, '
          f'{len(junctions)} bank pins joined, {several} nets joined through a bank to another top net')


if __name__ == '__main__':
    main()
