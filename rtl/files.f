rtl/top/level_synchronizer.sv
rtl/top/domain_reset_sync.sv
rtl/top/clock_pll.sv
rtl/top/clock_forward.sv
rtl/top/reset_controller.sv
rtl/top/register_decode.sv
rtl/top/global_registers.sv
rtl/host/count_crossing.sv
rtl/host/register_crossing.sv
rtl/host/usb_input_register.sv
rtl/host/usb_output_register.sv
rtl/host/usb_bidir_pin.sv
rtl/host/usb_fifo_port.sv
rtl/host/host_bridge.sv
rtl/top/straiten_top.sv
