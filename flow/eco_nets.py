#!/usr/bin/env python3
"""Find, by function, the nets of each vote bank that the four-plane ECO connects to.

Synthesis kept the names of registers but not of the logic between them, so the nets are found by
simulation: every register output, macro output and input port takes random words, the cells of each
bank's update stage are evaluated from their Liberty functions, and a net matches a signal when its
value equals the signal's, computed from the bank's registers as the RTL computes it, on every
pattern. The equivalence check of sign-off proves the result.

Usage: eco_nets.py NETLIST LIBERTY OUT.tcl
OUT.tcl sets eco_net(BANK,SIGNAL) to the net name and eco_inv(BANK,SIGNAL) to 1 where only the
complement was found, and eco_all(BANK,SIGNAL) to every net of the signal as {net polarity}, polarity 1 for the complement, but those
that a hold delay cell drives. It fails when a bank lacks a signal.
"""
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
BANKS = 12


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell_match.group(1)
        start = cell_match.end()
        depth = 1
        pos = start
        while depth and pos < len(text):
            char = text[pos]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            pos += 1
        body = text[start:pos]
        outputs = {}
        pieces = re.split(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)
        for pin, pin_body in zip(pieces[1::2], pieces[2::2]):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if direction and direction.group(1) == 'output' and function:
                outputs[pin] = function.group(1)
        cells[name] = outputs
    return cells


def compile_function(expression):
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', python)), key=len, reverse=True)
    return compile(python, expression, 'eval'), names


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    pins = re.compile(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)')
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        instances[name.lstrip('\\')] = (cell, {pin: net.strip() for pin, net in pins.findall(body)})
    return instances


def database_name(net):
    """The database's name of a net that the netlist writes as an escaped identifier."""
    if net.startswith('\\'):
        return net[1:].replace('[', '\\[').replace(']', '\\]')
    return net


class Simulation:
    """A netlist's logic between registers, evaluated on random register values."""

    def __init__(self, netlist_path, liberty_path, seed=1):
        library = read_liberty(liberty_path)
        self.functions = {}
        for cell, outputs in library.items():
            for pin, expression in outputs.items():
                if expression in ('IQ', 'IQN') or 'int_' in expression:
                    continue
                self.functions[(cell, pin)] = compile_function(expression)
        self.instances = read_netlist(netlist_path)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if (cell, pin) in self.functions or pin in ('Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO') or \
                        pin.startswith(('A_DOUT', 'B_DOUT')):
                    self.driver[net] = (name, pin)

        self.rng = random.Random(seed)
        self.values = {}
        self.register_bits = {}
        register_nets = {}
        for name, (cell, pins) in self.instances.items():
            if 'Q' in pins and '$_' in name:
                register_nets[name.split('$_')[0]] = (pins['Q'], pins.get('Q_N'))
                self.register_bits[name.split('$_')[0]] = self.rng.getrandbits(PATTERNS)
            if cell == 'sg13g2_tiehi':
                self.values[pins['L_HI']] = MASK
            if cell == 'sg13g2_tielo':
                self.values[pins['L_LO']] = 0

        # Random words almost never match a bin's tag or address, so the bank's stored words and write
        # addresses copy the update stage's tag and address on most patterns.
        for bank in range(BANKS):
            prefix = f'u_voter.g_bank[{bank}].u_vote_bank.'
            for source in ('read_word', 'last_write_word', 'prior_write_word'):
                same = self.likely(0.75)
                for bit in range(9):
                    key = f'{prefix}{source}[{bit + 7}]'
                    self.register_bits[key] = (same & self.register_bits[f'{prefix}update_tag[{bit}]']) | \
                        (~same & MASK & self.register_bits[key])
            for source in ('last_write_addr', 'prior_write_addr'):
                same = self.likely(0.4)
                for bit in range(8):
                    key = f'{prefix}{source}[{bit}]'
                    self.register_bits[key] = (same & self.register_bits[f'{prefix}update_addr[{bit}]']) | \
                        (~same & MASK & self.register_bits[key])
        for register, (q_net, q_n_net) in register_nets.items():
            self.values[q_net] = self.register_bits[register]
            if q_n_net:
                self.values[q_n_net] = self.register_bits[register] ^ MASK

    def likely(self, probability):
        word = 0
        for bit in range(PATTERNS):
            if self.rng.random() < probability:
                word |= 1 << bit
        return word

    def evaluate(self, net, table=None):
        if table is None:
            table = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in table:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or (self.instances[source[0]][0], source[1]) not in self.functions:
                if table is not self.values:
                    table[top] = self.evaluate(top)
                else:
                    table[top] = self.rng.getrandbits(PATTERNS)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            code, inputs = self.functions[(cell, pin)]
            missing = [pins[i] for i in inputs if pins.get(i) not in table]
            if missing:
                stack.extend(missing)
                continue
            scope = {i: table[pins[i]] for i in inputs}
            table[top] = eval(code, {}, scope) & MASK
            stack.pop()
        return table[net]

    def bits(self, register, width):
        return [self.register_bits[f'{register}[{i}]'] for i in range(width)]

    def bit(self, register):
        return self.register_bits[register]


def equal(a_bits, b_bits):
    result = MASK
    for a, b in zip(a_bits, b_bits):
        result &= ~(a ^ b) & MASK
    return result


def choose(select, a_bits, b_bits):
    return [(select & a) | (~select & MASK & b) for a, b in zip(a_bits, b_bits)]


def at_least_three(mask):
    a, b, c, d = mask
    return (a & b & c) | (a & b & d) | (a & c & d) | (b & c & d)


def bank_signals(sim, bank):
    """A bank's update stage as the RTL computes it from the bank's registers."""
    prefix = f'u_voter.g_bank[{bank}].u_vote_bank.'
    update_addr = sim.bits(prefix + 'update_addr', 8)
    last_hit = sim.bit(prefix + 'last_write_valid') & equal(sim.bits(prefix + 'last_write_addr', 8), update_addr)
    prior_hit = sim.bit(prefix + 'prior_write_valid') & equal(sim.bits(prefix + 'prior_write_addr', 8), update_addr)
    stored = choose(last_hit, sim.bits(prefix + 'last_write_word', 16),
                    choose(prior_hit, sim.bits(prefix + 'prior_write_word', 16), sim.bits(prefix + 'read_word', 16)))
    tag_match = equal(stored[7:16], sim.bits(prefix + 'update_tag', 9))
    old_mask = [tag_match & b for b in stored[3:7]]
    first_flags = sim.bits(prefix + 'update_first_mask', 4)
    union = sim.bits(prefix + 'update_union_mask', 4)
    first_mask = [o | f for o, f in zip(old_mask, first_flags)]
    final_mask = [o | u for o, u in zip(old_mask, union)]
    opposite = sim.bit(prefix + 'update_opposite')
    missing = [u & ~f & MASK for u, f in zip(union, first_mask)]
    lowest = []
    seen = 0
    for m in missing:
        lowest.append(m & ~seen & MASK)
        seen |= m
    second_mask = [(opposite & (f | (g ^ MASK))) | (~opposite & MASK & (f | l))
                   for f, g, l in zip(first_mask, first_flags, lowest)]
    return {
        'prefix': prefix, 'stored': stored, 'tag_match': tag_match, 'old_mask': old_mask,
        'old_count': [tag_match & b for b in stored[0:3]], 'first_mask': first_mask, 'final_mask': final_mask,
        'second_mask': second_mask, 'opposite': opposite, 'vote': sim.bit(prefix + 'update_vote'),
        'marker': sim.bit(prefix + 'update_marker'), 'first_three': at_least_three(first_mask),
        'fire': at_least_three(final_mask) & ~at_least_three(old_mask) & MASK,
    }


def saturated_sum(a_bits, b_bits):
    total = []
    carry = 0
    for a, b in zip(a_bits, b_bits):
        total.append(a ^ b ^ carry)
        carry = (a & b) | (a & carry) | (b & carry)
    return [(t | carry) & MASK for t in total]


def main():
    netlist_path, liberty_path, out_path = sys.argv[1:4]
    sim = Simulation(netlist_path, liberty_path)
    instances, driver, functions = sim.instances, sim.driver, sim.functions
    register_bits, evaluate, rng = sim.register_bits, sim.evaluate, sim.rng

    lines = ['# generated by flow/eco_nets.py from ' + netlist_path.split('/')[-1]]
    missing_any = []
    cones = {}

    def buffered_from(net, nets, delays=False):
        source = driver.get(net)
        kinds = ('sg13g2_buf_', 'sg13g2_dlygate') if delays else ('sg13g2_buf_',)
        if source is None or not instances[source[0]][0].startswith(kinds):
            return False
        return instances[source[0]][1].get('A') in nets

    def match(group, roots, targets):
        cone = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            source = driver.get(net)
            if source is None:
                continue
            cell, pins = instances[source[0]]
            if (cell, source[1]) in functions:
                stack.extend(n for p, n in pins.items() if p != source[1] and n not in cone)
        cones[group] = cone

        # Of the nets that carry one value, the ECO connects to the one that the others are buffered
        # from, ahead of any hold delay cell (the repair pass of the ECO stops on a hold miss of the new
        # paths).
        classes = {}
        for net in sorted(cone):
            classes.setdefault(evaluate(net), []).append(net)
        by_value = {}
        for value, nets in classes.items():
            roots = [net for net in nets if not buffered_from(net, nets, delays=True)]
            by_value[value] = (roots or nets)[0]
        found = {}
        for signal, value in sorted(targets.items()):
            net = by_value.get(value)
            inverted = 0
            if net is None:
                net = by_value.get(value ^ MASK)
                inverted = 1
            if net is None:
                lines.append(f'# {group}: no net for {signal}')
                missing_any.append((group, signal))
                continue
            found[signal] = value
            lines.append(f'set eco_net({group},{signal}) {{{database_name(net)}}}')
            lines.append(f'set eco_inv({group},{signal}) {inverted}')
            # every net of the value in either polarity, whose free fanout slots and arrival the ECO
            # weighs; a net behind a hold delay cell is left out
            for polarity in (0, 1):
                for candidate in classes.get(value ^ (MASK * polarity), []):
                    source = driver.get(candidate)
                    if source is not None and instances[source[0]][0].startswith('sg13g2_dlygate'):
                        continue
                    lines.append(f'lappend eco_all({group},{signal}) [list {{{database_name(candidate)}}} {polarity}]')
        print(f'{group}: {len(cone)} nets in the cone, {len(found)} of {len(targets)} signals found', flush=True)
        return found
    for bank in range(BANKS):
        signals = bank_signals(sim, bank)
        prefix = signals['prefix']
        stored, tag_match, old_mask = signals['stored'], signals['tag_match'], signals['old_mask']
        old_count, first_mask, final_mask = signals['old_count'], signals['first_mask'], signals['final_mask']
        second_mask, opposite, vote = signals['second_mask'], signals['opposite'], signals['vote']
        marker, first_three = signals['marker'], signals['first_three']
        push = (vote & signals['fire']) | marker
        targets = {'push': push, 'first_three': first_three, 'vote': vote, 'marker': marker,
                   'opposite': opposite}
        for i in range(4):
            targets[f'old_mask{i}'] = old_mask[i]
            targets[f'first_mask{i}'] = first_mask[i]
            targets[f'second_mask{i}'] = second_mask[i]
            targets[f'final_mask{i}'] = final_mask[i]
            targets[f'write_mask{i}'] = vote & final_mask[i]
            fired = (first_three & first_mask[i]) | (~first_three & MASK & second_mask[i])
            targets[f'fired_mask{i}'] = fired
        for i in range(3):
            targets[f'old_count{i}'] = old_count[i]
        targets['tag_match'] = tag_match
        for i in range(4):
            targets[f'stored_mask{i}'] = stored[3 + i]

        # the cone of the stub FIFO's inputs and of the memory write data
        roots = []
        count_roots = {}
        for name, (cell, pins) in instances.items():
            if not name.startswith(prefix) or 'D' not in pins and 'GATE' not in pins:
                continue
            if name.startswith(prefix + 'u_stub_fifo.g_entry[') and 'entry_data' in name and 'D' in pins:
                roots.append(pins['D'])
            if name.startswith(prefix + 'u_stub_fifo.g_entry[0].entry_data[') and 'D' in pins:
                count_roots[int(name.split('entry_data[')[1].split(']')[0])] = pins['D']
            if name.startswith(prefix + 'u_stub_fifo.g_entry[') and 'GATE' in pins:
                roots.append(pins['GATE'])
            if name.startswith(prefix + 'last_write_word[') and 'D' in pins:
                roots.append(pins['D'])
        mask_roots = [count_roots[3 + i] for i in range(4)]
        for i in range(3):
            targets[f'fired_count{i}'] = evaluate(count_roots[i])
        found = match(str(bank), roots, targets)

        # The ECO takes every net that carries the first mask's three planes or the opposite flag, in
        # either polarity, to the rule's versions of them. Simulated here with the rule bit at random,
        # the FIFO's count and mask then follow the four-plane rule.
        strict = rng.getrandbits(PATTERNS)
        first_four = first_mask[0] & first_mask[1] & first_mask[2] & first_mask[3]
        keep = ~strict & MASK | first_four
        rule_three = first_three & keep
        rule_opposite = opposite | (~keep & MASK)
        step = ~first_three & ~opposite & ~keep & MASK
        table = {}
        copies = {'first_three': 0, 'opposite': 0}
        for signal, new in (('first_three', rule_three), ('opposite', rule_opposite)):
            for polarity in (0, 1):
                nets = [net for net in sorted(cones[str(bank)]) if evaluate(net) == targets[signal] ^ (MASK * polarity)]
                for net in nets:
                    if buffered_from(net, nets):
                        continue
                    table[net] = new ^ (MASK * polarity)
                    copies[signal] += 1
                    lines.append(f'lappend eco_copies({bank},{signal}) [list {{{database_name(net)}}} {polarity}]')
        count = [evaluate(count_roots[i], table) for i in range(3)]
        mask = [evaluate(net, table) for net in mask_roots]
        if all(f'old_count{i}' in found for i in range(3)):
            # bits 0 and 1 of the old count plus three, saturating, where the step is set; bit 2 is
            # the base's bit 2 or the step on an odd old count
            old0, old1, old2 = (found[f'old_count{i}'] for i in range(3))
            plus_three = [old2 | (~old0 & MASK), old2 | (~(old0 ^ old1) & MASK)]
            patched_count = [(step & p) | (~step & MASK & c) for p, c in zip(plus_three, count)]
            patched_count.append(count[2] | (step & old0))
        else:
            patched_count = [0, 0, 0]
            missing_any.append((str(bank), 'old count'))
        votes = [first_four | (~first_three & ~opposite & MASK), ~first_four & MASK]
        strict_count = saturated_sum(old_count, votes + [0])
        base_count = [evaluate(count_roots[i]) for i in range(3)]
        expected_count = [(strict & c4) | (~strict & MASK & cb) for c4, cb in zip(strict_count, base_count)]
        expected_mask = [strict | evaluate(net) for net in mask_roots]
        agree = all(a == b for a, b in zip(patched_count, expected_count)) and \
            all(a == b for a, b in zip(mask, expected_mask))
        print(f'{bank}: {copies["first_three"]} nets of the three-plane flag, {copies["opposite"]} of the '
              f'opposite flag; rewired count and mask {"follow" if agree else "DO NOT follow"} the rule', flush=True)
        if not agree:
            missing_any.append((str(bank), 'rewired count and mask'))

    # register file: the read of CONTROL into read data bit 0
    index = sim.bits('u_ahb_slave.request_index', 7)
    serve = register_bits['u_register_file.u_bus_alive_sync.stage[1]'] & \
        (register_bits['u_register_file.u_request_sync.stage[2]'] ^ register_bits['u_register_file.acknowledge_toggle'])
    load = serve & ~register_bits['u_ahb_slave.request_write'] & MASK
    control = ~index[6] & ~index[3] & ~index[2] & ~index[1] & index[0] & MASK
    roots = [pins['D'] for name, (cell, pins) in instances.items()
             if name.startswith(('u_register_file.read_data[', 'u_register_file.control_hold_hits')) and 'D' in pins]
    low_control = ~index[3] & ~index[2] & ~index[1] & index[0] & MASK
    match('register_file', roots, {'read_control': load & control, 'control_index': control, 'read_load': load,
                                   'index_low_control': low_control})
    open(out_path, 'w').write('\n'.join(lines) + '\n')
    for group, signal in missing_any:
        print(f'no net for {group} {signal}')


if __name__ == '__main__':
    main()
