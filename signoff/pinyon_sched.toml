include = "signoff/pinyon_sched.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pinyon_sched/synth/1_2_yosys.v"
odb = "build/pinyon_sched/eco/eco.odb"
gds = "build/pinyon_sched/eco/eco.gds"

[[mode]]
name = "full_rate"
sdc = ["constraints/full_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY both mean no transfer and NONSEQ and SEQ are served alike, so only htrans[1] is decoded"

# resets: each pin meets only the two-register synchronizers of the domains that it clears
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_switch.u_hi_reset_sync.u_sync.first_stage", "u_core_reset_sync.u_sync.first_stage"]
reason = "core_rst_n is asynchronous at the pin and is synchronized on ck_hi and ck_core"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset_sync.u_sync.first_stage", "u_clock_switch.u_hi_ahb_reset_sync.u_sync.first_stage"]
reason = "hresetn is asynchronous at the pin and is synchronized on hclk, and on ck_hi for the clock switch's system reset"

# single-bit handshakes and status between hclk and ck_core, and inside the clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.go_request", "u_config_sync.go_ack", "u_config_sync.load_req", "u_config_sync.load_ack",
  "u_config_sync.status_core", "u_rate_ctrl.state[0]", "u_clock_switch.grant_lo", "u_clock_switch.u_grant_sync.data_out",
  "u_rate_ctrl.clock_select_lo", "u_clock_switch.system_reset_hi"]
reason = "four-phase request and acknowledge bits, the STATUS bits that change only after a handshake, the switch's select, grant and grant echo, and the system reset from the ck_hi side into ck_core; each passes a two-register synchronizer"

# held data, sampled once its handshake has passed a synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.go_rate_lo"]
to = ["u_config_sync.go_target_lo"]
reason = "the requested rate is steady from before go_request rises until go_ack returns, and go_target_lo loads only while go_ack is low"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding_set0", "u_config_sync.holding_set1"]
to = ["u_config_sync.cfg0"]
reason = "the holding copy is written only while no load is pending, and the ck_core copy loads when the synchronized load acknowledge arrives"
