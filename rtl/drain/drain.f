word_handshake_send.sv
word_handshake_receive.sv
drain_normalize.sv
drain_port.sv
drain_unit.sv
