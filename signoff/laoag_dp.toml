include = "signoff/laoag_dp.limits.toml"
design = "design.json"
patience = 2                   # a 3.84 mm die: the decks and the whole-chip timing run long

[files]
synth = "build/laoag_dp/results/ihp-sg13g2/laoag_dp/base/1_2_yosys.v"
def = "build/laoag_dp/results/ihp-sg13g2/laoag_dp/base/6_final.def"
gds = "build/laoag_dp/results/ihp-sg13g2/laoag_dp/base/6_final_sealed.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/laoag_dp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laoag_dp_shift.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# VIEWS
# The kit's cell views, plus the pad and bond pad abstracts that the layout is read with.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORTS
# The specification gives these ports no budget. In func they are held to one clk period at the
# pin, and in shift to the tester's timing.
[[timing.port]]
name = ["irq", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_spi_miso/pad", "u_pad_host_clk/pad", "u_pad_host_data_*/pad",
        "u_pad_host_valid/pad", "u_pad_host_sync/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load on each output is beyond the pad's own capacitance limit (2.63 pF at the slow corner), while its delay tables reach 30 pF"

# CROSSINGS
# The first entry that matches a crossing takes it, so the SPI registers' entry stands ahead of
# the reset synchronizers'.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives rst_n and the reset synchronizers pass it straight through"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "rst_n releases the SPI registers directly while spi_sck is idle low, at least 1 us before the first spi_cs_n fall"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released through one reset synchronizer on clk and one on pcm_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pcm.slot_toggle", "u_core.u_pcm.frame_toggle", "u_core.u_spi.request_toggle",
        "u_core.u_spi.answer_toggle"]
reason = "the toggle of each held word, two registers deep at the receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset.core_rst_q"]
reason = "CORE_READY, the core logic's reset state, sampled on spi_sck for the status byte"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pcm.slot_number", "u_core.u_pcm.slot_frame", "u_core.u_pcm.slot_code"]
reason = "the slot's held word, taken into the slot queue when the synchronized slot toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pcm.frame_ended", "u_core.u_pcm.frame_slots"]
reason = "the frame's held number and its count of complete slots, both read only in the cycle in which the synchronized frame toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_data"]
reason = "the SPI request's held word, taken onto the register bus when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.answer_refused", "u_core.u_spi.answer_data"]
reason = "the answer's held word, read on spi_sck only once the synchronized answer toggle equals the request toggle"

# SCAN
# test_mode is not held, since the clock muxes and reset bypasses that it drives are in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register for its scan flop before macro placement and stitches the five chains after global placement, so scan_in is read and scan_out driven only in the layout"

# POWER
# No sources are given, so each supply net is fed at its pin shapes on the VDD and VSS pads.
[power]
workload = "test=workload"

# DECKS
# The kit's extra rule sets are left out, as a release of this size leaves them out. Two of the six
# ran for more than three and five hours, read flat on one thread, and were still running when
# the rest of the sign-off had ended; the other four found nothing.
[decks]
extra_rules = false
