include = "signoff/hull_eq.limits.toml"
design = "design.json"
# In shift mode the tester drives one clock into both ports, and the shift SDC times them as one.
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's copies of the kit's LEFs add a gate area to every input pin, which the kit leaves out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SDCs hold these pins to their design-wide max transition.
[[timing.macro_pin]]
name = [
    "u_smp0.u_macro/addr0[0]",
    "u_smp0.u_macro/addr0[1]",
    "u_smp0.u_macro/addr0[2]",
    "u_smp0.u_macro/addr0[3]",
    "u_smp0.u_macro/addr0[4]",
    "u_smp0.u_macro/addr0[5]",
    "u_smp0.u_macro/addr0[6]",
    "u_smp0.u_macro/addr0[7]",
    "u_smp0.u_macro/addr0[8]",
    "u_smp0.u_macro/addr1[0]",
    "u_smp0.u_macro/addr1[1]",
    "u_smp0.u_macro/addr1[2]",
    "u_smp0.u_macro/addr1[3]",
    "u_smp0.u_macro/addr1[4]",
    "u_smp0.u_macro/addr1[5]",
    "u_smp0.u_macro/addr1[6]",
    "u_smp0.u_macro/addr1[7]",
    "u_smp0.u_macro/addr1[8]",
    "u_smp0.u_macro/wmask0[0]",
    "u_smp0.u_macro/wmask0[1]",
    "u_smp0.u_macro/wmask0[2]",
    "u_smp0.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.095 ns at ss, 0.056 to 0.059 ns at tt and 0.042 to 0.044 ns at ff (worst addr1[1]) in run 19, against the kit's 0.04 ns."

[[timing.macro_pin]]
name = [
    "u_smp1.u_macro/addr0[0]",
    "u_smp1.u_macro/addr0[1]",
    "u_smp1.u_macro/addr0[2]",
    "u_smp1.u_macro/addr0[3]",
    "u_smp1.u_macro/addr0[4]",
    "u_smp1.u_macro/addr0[5]",
    "u_smp1.u_macro/addr0[6]",
    "u_smp1.u_macro/addr0[7]",
    "u_smp1.u_macro/addr0[8]",
    "u_smp1.u_macro/addr1[0]",
    "u_smp1.u_macro/addr1[1]",
    "u_smp1.u_macro/addr1[2]",
    "u_smp1.u_macro/addr1[3]",
    "u_smp1.u_macro/addr1[4]",
    "u_smp1.u_macro/addr1[5]",
    "u_smp1.u_macro/addr1[6]",
    "u_smp1.u_macro/addr1[7]",
    "u_smp1.u_macro/addr1[8]",
    "u_smp1.u_macro/wmask0[0]",
    "u_smp1.u_macro/wmask0[1]",
    "u_smp1.u_macro/wmask0[2]",
    "u_smp1.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.096 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.045 ns at ff (worst wmask0[2]) in run 19, against the kit's 0.04 ns."

[[timing.macro_pin]]
name = [
    "u_srv0.u_macro/addr0[0]",
    "u_srv0.u_macro/addr0[1]",
    "u_srv0.u_macro/addr0[2]",
    "u_srv0.u_macro/addr0[3]",
    "u_srv0.u_macro/addr0[4]",
    "u_srv0.u_macro/addr0[5]",
    "u_srv0.u_macro/addr0[6]",
    "u_srv0.u_macro/addr0[7]",
    "u_srv0.u_macro/addr0[8]",
    "u_srv0.u_macro/addr1[0]",
    "u_srv0.u_macro/addr1[1]",
    "u_srv0.u_macro/addr1[2]",
    "u_srv0.u_macro/addr1[3]",
    "u_srv0.u_macro/addr1[4]",
    "u_srv0.u_macro/addr1[5]",
    "u_srv0.u_macro/addr1[6]",
    "u_srv0.u_macro/addr1[7]",
    "u_srv0.u_macro/addr1[8]",
    "u_srv0.u_macro/wmask0[0]",
    "u_srv0.u_macro/wmask0[1]",
    "u_srv0.u_macro/wmask0[2]",
    "u_srv0.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.094 ns at ss, 0.056 to 0.059 ns at tt and 0.042 to 0.044 ns at ff (worst addr1[4]) in run 19, against the kit's 0.04 ns."

[[timing.macro_pin]]
name = [
    "u_srv1.u_macro/addr0[0]",
    "u_srv1.u_macro/addr0[1]",
    "u_srv1.u_macro/addr0[2]",
    "u_srv1.u_macro/addr0[3]",
    "u_srv1.u_macro/addr0[4]",
    "u_srv1.u_macro/addr0[5]",
    "u_srv1.u_macro/addr0[6]",
    "u_srv1.u_macro/addr0[7]",
    "u_srv1.u_macro/addr0[8]",
    "u_srv1.u_macro/addr1[0]",
    "u_srv1.u_macro/addr1[1]",
    "u_srv1.u_macro/addr1[2]",
    "u_srv1.u_macro/addr1[3]",
    "u_srv1.u_macro/addr1[4]",
    "u_srv1.u_macro/addr1[5]",
    "u_srv1.u_macro/addr1[6]",
    "u_srv1.u_macro/addr1[7]",
    "u_srv1.u_macro/addr1[8]",
    "u_srv1.u_macro/wmask0[0]",
    "u_srv1.u_macro/wmask0[1]",
    "u_srv1.u_macro/wmask0[2]",
    "u_srv1.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.096 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst wmask0[2]) in run 19, against the kit's 0.04 ns."

[[timing.macro_pin]]
name = [
    "u_sta0.u_macro/addr0[0]",
    "u_sta0.u_macro/addr0[1]",
    "u_sta0.u_macro/addr0[2]",
    "u_sta0.u_macro/addr0[3]",
    "u_sta0.u_macro/addr0[4]",
    "u_sta0.u_macro/addr0[5]",
    "u_sta0.u_macro/addr0[6]",
    "u_sta0.u_macro/addr0[7]",
    "u_sta0.u_macro/addr1[0]",
    "u_sta0.u_macro/addr1[1]",
    "u_sta0.u_macro/addr1[2]",
    "u_sta0.u_macro/addr1[3]",
    "u_sta0.u_macro/addr1[4]",
    "u_sta0.u_macro/addr1[5]",
    "u_sta0.u_macro/addr1[6]",
    "u_sta0.u_macro/addr1[7]",
    "u_sta0.u_macro/wmask0[0]",
    "u_sta0.u_macro/wmask0[1]",
    "u_sta0.u_macro/wmask0[2]",
    "u_sta0.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.095 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst addr1[7]) in run 19, against the kit's 0.04 ns."

[[timing.macro_pin]]
name = [
    "u_sta1.u_macro/addr0[0]",
    "u_sta1.u_macro/addr0[1]",
    "u_sta1.u_macro/addr0[2]",
    "u_sta1.u_macro/addr0[3]",
    "u_sta1.u_macro/addr0[4]",
    "u_sta1.u_macro/addr0[5]",
    "u_sta1.u_macro/addr0[6]",
    "u_sta1.u_macro/addr0[7]",
    "u_sta1.u_macro/addr1[0]",
    "u_sta1.u_macro/addr1[1]",
    "u_sta1.u_macro/addr1[2]",
    "u_sta1.u_macro/addr1[3]",
    "u_sta1.u_macro/addr1[4]",
    "u_sta1.u_macro/addr1[5]",
    "u_sta1.u_macro/addr1[6]",
    "u_sta1.u_macro/addr1[7]",
    "u_sta1.u_macro/wmask0[0]",
    "u_sta1.u_macro/wmask0[1]",
    "u_sta1.u_macro/wmask0[2]",
    "u_sta1.u_macro/wmask0[3]",
]
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.094 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst wmask0[1]) in run 19, against the kit's 0.04 ns."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL ties scan_out low and leaves scan_in open. The flow swaps in scan flops before placement and stitches the chains after global placement."

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset asserts asynchronously and releases through its own reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the reset pins straight from the port."

[[crossing]]
scheme = "synchroniser"
from = ["statistics_cleared", "u_cdc.config_request", "u_cdc.status_ack", "u_cdc.status_request"]
reason = "Handshake levels of the configuration and status transfers, each through a two-flop eq_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack"]
gated_by = ["core_available"]
reason = "The acknowledge synchronizer is cleared while the core is not available, from that signal's own synchronizer."

[[crossing]]
scheme = "reset"
from = ["apb_awake"]
reason = "The register file's reset state reaches the core only through u_cdc.u_awake_sync."

[[crossing]]
scheme = "qualified"
from = ["config_ctrl", "config_averaging", "config_tsc"]
to = ["staging_ctrl", "staging_averaging", "staging_tsc"]
reason = "The register file holds the configuration while the synchronized request lets the core copy it."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_snapshot"]
to = ["status_core_ready", "status_counters"]
reason = "The core holds the snapshot while the synchronized acknowledge lets the register file copy it. The acknowledge rises one clk edge after the load, and a core reset holds it low, so a snapshot loaded while the reset clears the counters is never copied."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Registers are decoded on apb_paddr[11:2], and the widest writable field is the 26-bit training code, so these bits are ignored by every write."

[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "No register has a field at these bits and the ID value has 0 there, so they read 0 at every address."
