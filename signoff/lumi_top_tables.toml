patience = 3

[[mode]]
name = "func"
sdc = ["constraints/lumi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lumi_top.sdc"]

# SCAN
# The scan flops are put in by the layout flow, so the scan ports are compared in functional mode with the scan
# enable low. The top's chain segments are stitched ahead of the partitions' scan inputs, which the partitions read
# only while their scan enable, the same pin, is high, so those inputs are held too.
[[inserted]]
hold = { scan_en = 0, "u_quad*/scan_in*" = 0 }
ports = ["adc_ch02[0]", "adc_ch02[1]", "adc_ch02[2]", "adc_ch02[3]", "adc_ch03[0]", "adc_ch03[1]", "adc_ch03[2]", "adc_ch03[3]"]
stage = "layout"
reason = "scan flops are swapped in and the top's segments stitched ahead of the partitions' scan inputs by the layout flow; the scan outputs share the ADC channels adc_ch02 and adc_ch03"

# CORNERS
# The pads have Liberty of their own, at the kit's core corners with a 3.3 V ring.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS
# adc_ch02 and adc_ch03 are inout because they carry the scan outputs. The chip drives them only in shift mode, so
# in functional mode they carry only the 1 pF of trace to the ADC.
[[timing.port]]
name = ["adc_ch02*", "adc_ch03*"]
load_ff = 1000

# The board drives every pin through a drive-8 buffer and loads every output with 5 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000

# The tester drives the inputs with a quarter of the 40 ns shift period, since the scan inputs reach falling-edge
# flops first, and strobes the scan outputs with 40% of it. spi_miso, which changes at a falling SCK edge, is
# strobed with a quarter.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 10]
output_ns = [0, 10]

[[timing.port]]
name = ["adc_ch02*", "adc_ch03*"]
modes = ["shift"]
output_ns = [0, 16]

# The scan-out pads drive only in test mode, so in functional mode the ADC pins have no output timing.
[[timing.port]]
name = ["adc_ch02*", "adc_ch03*"]
modes = ["func"]
output_ns = [0, 0]

# The interrupt is a level that the host samples asynchronously, bounded by a maximum delay.
[[timing.port]]
name = "irq"
output_ns = [0, 0]

# The 5 pF board load is above the output pads' Liberty limit of about 2.1 pF, and inside their tables.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "g_adc_ch02[*].u_pad/pad", "g_adc_ch03[*].u_pad/pad"]
reason = "the board's 5 pF load lies beyond the pad's stated capacitance limit but within its characterised tables"

# PAD RING
# The chip's layout also holds the kit's I/O cells and bond pads, so their views join the standard cells'.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "lumi_quad"
lef = "build/lumi_quad/views/lumi_quad.lef"
gds = "build/lumi_quad/views/lumi_quad.gds"
lib = { slow = "build/lumi_quad/views/lumi_quad_slow_1p08V_125C.lib", typical = "build/lumi_quad/views/lumi_quad_typ_1p20V_25C.lib", fast = "build/lumi_quad/views/lumi_quad_fast_1p32V_m40C.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_bridge.u_target.*"]
reason = "the SPI logic has no reset synchronizer, since SCK runs only inside a frame; the host keeps spi_cs_n high while rst_n rises, so no SCK edge meets the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the pin reset asserts every flop at once and is released in each domain through its own reset synchronizer; in test mode the synchronizers are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_bridge.u_master.u_cs_sync.stage1"]
reason = "the chip-select pin, seen by the bus clock to arm the SPI logic after reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive.read_gray", "u_receive.u_fifo.write_gray", "u_receive.u_fifo.overflow_toggle", "u_receive.write_release", "u_receive.u_write_run_sync.stage2"]
reason = "Gray-coded FIFO pointers, the overflow toggle and the link-reset handshake between clk_adc and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_bridge.u_target.request_toggle", "u_spi_bridge.u_target.error_toggle", "u_spi_bridge.u_master.response_toggle"]
reason = "request, error and response toggles between SCK and the bus clock"

[[crossing]]
scheme = "qualified"
from = ["u_receive.u_fifo.g_slot[*].word"]
reason = "FIFO slots, written before the write pointer that announces them and read only on a pop behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.u_target.request_data", "u_spi_bridge.u_target.request_address", "u_spi_bridge.u_target.request_write", "u_spi_bridge.u_target.request_invalid"]
reason = "request fields held by the SPI logic from before the request toggle until the response toggle answers it"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.u_master.response_data", "u_spi_bridge.u_master.response_error"]
reason = "response fields held by the bus side from before the response toggle until the next request"

[[crossing]]
scheme = "other"
from = ["u_spi_bridge.u_master.armed"]
reason = "armed changes only while spi_cs_n is high, when it holds the SPI shift logic in reset and SCK does not run"
