accum_pkg.sv
accum_bank.sv
accum_group.sv
accum_queue.sv
accum_crossbar.sv
accum_arbiter.sv
accum_clear.sv
accumulation_banks.sv
