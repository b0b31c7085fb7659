rtl/tsb_pkg.sv
rtl/tsb_clock_gate.sv
rtl/tsb_fire_rule.sv
rtl/tsb_fifo.sv
rtl/tsb_lane_fifo.sv
rtl/tsb_vote_queue.sv
rtl/tsb_bank_memory.sv
rtl/tsb_vote_bank.sv
rtl/tsb_vote_crossbar.sv
rtl/tsb_stub_collector.sv
rtl/tsb_voter.sv
