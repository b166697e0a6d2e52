# shared by the 103 MHz macro, its ECO and the 115 MHz grade; each configuration includes its own limits and modes

# a full-size flat block takes several times the default tool time
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplanning; scan_out is tied low in the RTL"

# scan and test ports, and the shift mode's budgets; the functional budgets are the specification's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "spk_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

# clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and cfg_clk, inserted with the chains"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_request", "u_regfile.core_ack"]
reason = "the request and acknowledge levels of the four-phase register port, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_write", "u_cfg_port.cfg_address", "u_cfg_port.cfg_write_data"]
reason = "fields held on the cfg_clk side for the whole access and sampled by the core only on a newly synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_read_data"]
reason = "read data held by the core until the request falls and sampled into reg_rdata under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "the configuration reset, asserted asynchronously and released through a reset synchronizer on cfg_clk"
