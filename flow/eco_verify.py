#!/usr/bin/env python3
"""Simulates the ECO's netlist against the four-plane rule before sign-off's proof.

On random register values, and with CONTROL.FOUR_PLANES at random, the D input of every stub FIFO
entry's count and mask, the clock-gate enable of every entry, the new flop's D input and the read of
CONTROL into read data bit 0 must give what the patched RTL gives. Sign-off's equivalence check is
the proof; this finds a wrong connection in seconds.

Usage: eco_verify.py NETLIST LIBERTY
"""
import sys

from eco_nets import BANKS, MASK, Simulation, bank_signals, equal, saturated_sum

FLOP = 'u_register_file.control_four_planes'


def main():
    netlist_path, liberty_path = sys.argv[1:3]
    sim = Simulation(netlist_path, liberty_path, seed=2)
    failures = []

    def compare(item, got, expected, care=MASK):
        if (got ^ expected) & care:
            failures.append(item)
            print(f'ECO VERIFY FAIL {item}')

    if FLOP not in sim.register_bits:
        print(f'ECO VERIFY FAIL no register {FLOP} in {netlist_path}')
        sys.exit(1)
    rule = sim.bit(FLOP)

    for bank in range(BANKS):
        signals = bank_signals(sim, bank)
        prefix = signals['prefix']
        first_mask, final_mask, old_mask = signals['first_mask'], signals['final_mask'], signals['old_mask']
        three, opposite = signals['first_three'], signals['opposite']
        first_four = first_mask[0] & first_mask[1] & first_mask[2] & first_mask[3]
        final_four = final_mask[0] & final_mask[1] & final_mask[2] & final_mask[3]
        old_four = old_mask[0] & old_mask[1] & old_mask[2] & old_mask[3]

        votes_base = [three, three ^ MASK, 0]
        votes_rule = [first_four | (~(three | opposite) & MASK), first_four ^ MASK, 0]
        count_base = saturated_sum(signals['old_count'], votes_base)
        count_rule = saturated_sum(signals['old_count'], votes_rule)
        mask_base = [(three & f) | (~three & MASK & s) for f, s in zip(first_mask, signals['second_mask'])]
        fire = (rule & final_four & ~old_four & MASK) | (~rule & MASK & signals['fire'])
        push = (signals['vote'] & fire) | signals['marker']
        write_pointer = sim.bits(prefix + 'u_stub_fifo.write_ptr', 3)

        checked = 0
        for name, (cell, pins) in sim.instances.items():
            if not name.startswith(prefix + 'u_stub_fifo.g_entry['):
                continue
            entry = int(name.split('g_entry[')[1].split(']')[0])
            if 'entry_data[' in name and 'D' in pins:
                bit = int(name.split('entry_data[')[1].split(']')[0])
                if bit < 3:
                    expected = (rule & count_rule[bit]) | (~rule & MASK & count_base[bit])
                elif bit < 7:
                    expected = rule | mask_base[bit - 3]
                else:
                    continue
                compare(f'bank {bank} entry {entry} bit {bit}', sim.evaluate(pins['D']), expected)
                checked += 1
            if cell.startswith('sg13g2_slgcp') and 'GATE' in pins:
                selected = equal(write_pointer, [MASK * ((entry >> i) & 1) for i in range(3)])
                compare(f'bank {bank} entry {entry} clock enable', sim.evaluate(pins['GATE']), push & selected)
                checked += 1
        if checked != 6 * 8:
            failures.append(f'bank {bank}')
            print(f'ECO VERIFY FAIL bank {bank}: {checked} stub FIFO inputs found, not 48')

    # register file
    index = sim.bits('u_ahb_slave.request_index', 7)
    serve = sim.bit('u_register_file.u_bus_alive_sync.stage[1]') & \
        (sim.bit('u_register_file.u_request_sync.stage[2]') ^ sim.bit('u_register_file.acknowledge_toggle'))
    request_write = sim.bit('u_ahb_slave.request_write')
    control_word = equal(index, [MASK, 0, 0, 0, 0, 0, 0])
    write = serve & request_write & control_word
    data = sim.bit('u_ahb_slave.request_wdata[0]')
    flop_d = None
    read_d = None
    for name, (cell, pins) in sim.instances.items():
        if name.startswith(FLOP + '$_') and 'D' in pins:
            flop_d = pins['D']
        if name.startswith('u_register_file.read_data[0]$_') and 'D' in pins:
            read_d = pins['D']
    if flop_d is None or read_d is None:
        failures.append('register file')
        print('ECO VERIFY FAIL the new flop or read data bit 0 has no D input')
    else:
        compare('CONTROL write', sim.evaluate(flop_d), (write & data) | (~write & MASK & rule))
        load = serve & ~request_write & MASK
        read_control = load & ~index[6] & equal(index[0:4], [MASK, 0, 0, 0])
        held = ~load & MASK
        compare('CONTROL read', sim.evaluate(read_d),
                (read_control & rule) | (held & sim.bit('u_register_file.read_data[0]')), read_control | held)

    if failures:
        print(f'ECO VERIFY FAIL {len(failures)} items')
        sys.exit(1)
    print('ECO VERIFY PASS: 12 banks (576 stub FIFO inputs and 72 clock enables), the CONTROL write and read')


if __name__ == '__main__':
    main()
