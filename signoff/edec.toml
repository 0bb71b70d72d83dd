# ============================================================================
# edec.toml
# Sign-off configuration of the flat block edec
# ============================================================================

include = ["signoff/edec.limits.toml", "signoff/edec_power.toml"]
design  = "design.json"
# The flat block has about 141,000 cells and 357,000 fill cells, so every
# tool gets four times its stock time-out.
patience = 4

[files]
synth = "build/flow/edec/1_synth.v"
odb   = "build/flow/edec/6_final.odb"
gds   = "build/flow/edec/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/edec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edec_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram7_256x256"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["cmd0_data[0]", "cmd0_data[1]", "cmd0_data[2]", "cmd0_data[3]", "cmd0_data[4]", "cmd0_data[5]",
          "cmd0_data[6]", "cmd0_data[7]", "cmd0_data[8]", "cmd0_data[9]", "cmd0_data[10]", "cmd0_data[11]",
          "cmd1_data[0]", "cmd1_data[1]", "cmd1_data[2]", "cmd1_data[3]", "cmd1_data[4]", "cmd1_data[5]",
          "cmd1_data[6]", "cmd1_data[7]", "cmd1_data[8]", "cmd1_data[9]", "cmd1_data[10]", "cmd1_data[11]"]
reason = "bits 11:0 of the command word are reserved and ignored (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word-aligned words, and NONSEQ and SEQ transfers are handled alike"

[[allow]]
what   = "constant_output"
names  = ["sym0_data[4]", "sym0_data[5]", "sym0_data[6]", "sym0_data[7]", "sym0_data[8]", "sym0_data[9]",
          "sym0_data[10]", "sym0_data[11]", "sym1_data[4]", "sym1_data[5]", "sym1_data[6]", "sym1_data[7]",
          "sym1_data[8]", "sym1_data[9]", "sym1_data[10]", "sym1_data[11]", "sym0_data[13]"]
reason = "bits 11:4 of the result word are zero, and bit 13 is the high bit of the global thread, zero for lane 0 (interface specification, section 3.1)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0 between the last ahb_clk flop and the first core_clk flop"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.reset_stage1_reg", "u_core_reset_sync.reset_stage2_reg", "u_core_reset_sync.port_enable_reg"]
modes  = ["func"]
reason = "core reset asserts asynchronously and releases through its two-flop reset synchronizer, whose third stage is the port enable of the handshake outputs"

[[crossing]]
scheme = "reset"
from   = ["ahb_rst_n"]
to     = ["u_ahb_reset_sync.reset_stage1_reg", "u_ahb_reset_sync.reset_stage2_reg"]
modes  = ["func"]
reason = "AHB reset asserts asynchronously and releases through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_reset_sync.reset_stage2_reg", "u_core_reset_sync.reset_stage2_reg"]
modes  = ["func"]
reason = "each domain's synchronized reset enters the other domain as the in-reset flag through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core.acknowledge_reg", "u_registers.u_slave.request_reg"]
reason = "request and acknowledge toggles of the AHB to core register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_slave.request_index_reg", "u_registers.u_slave.request_data_reg", "u_registers.u_slave.request_write_reg"]
reason = "request register index, write data and direction are held from the request toggle until its acknowledge returns, and the core side loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_core.response_data_reg"]
reason = "read data is held from the acknowledge toggle until the next request, and the AHB side loads it only on the synchronized acknowledge"
