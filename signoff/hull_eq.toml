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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.094 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst addr1[8]) in run 10, against the kit's 0.04 ns."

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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.098 ns at ss, 0.056 to 0.062 ns at tt and 0.042 to 0.045 ns at ff (worst addr1[7]) in run 10, against the kit's 0.04 ns."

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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.095 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst wmask0[0]) in run 10, against the kit's 0.04 ns."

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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.097 ns at ss, 0.056 to 0.061 ns at tt and 0.042 to 0.045 ns at ff (worst wmask0[2]) in run 10, against the kit's 0.04 ns."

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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.089 to 0.096 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.045 ns at ff (worst addr1[7]) in run 10, against the kit's 0.04 ns."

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
reason = "Each pin is driven by a clkinv_16 fixed beside it, and measures 0.088 to 0.094 ns at ss, 0.056 to 0.060 ns at tt and 0.042 to 0.044 ns at ff (worst wmask0[2]) in run 10, against the kit's 0.04 ns."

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
reason = "The core holds the snapshot while the synchronized acknowledge lets the register file copy it."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Registers are decoded on apb_paddr[11:2], and the widest writable field is the 26-bit training code, so these bits are ignored by every write."

[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "No register has a field at these bits and the ID value has 0 there, so they read 0 at every address."

# Release 1.2 is a functional ECO on the layout of release 1.1, which the Makefile rebuilds from
# commit 9ac135e into build/release_1_1.
[frozen]
start = "build/release_1_1/build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the estimator's leaf copies for the new registers, and the new registers as clock sinks
    "clk_eco_leaf_*",
    "u_chest.stored*",
    "u_chest.choose_begin*",
    "u_chest.choosing*",
    "u_chest.choose_window*",
    "u_chest.run_length*",
    "u_chest.run_peak*",
    "u_chest.chosen_length*",
    "u_chest.chosen_peak*",
    # the release 1.1 logic of the window choice, removed (the list that flow/eco_netlist.py writes)
    "_54701_", "_54703_", "_54704_", "_54706_", "_54707_", "_54709_", "_54711_", "_54712_",
    "_54713_", "_54715_", "_54717_", "_54718_", "_54719_", "_54720_", "_54721_", "_54722_",
    "_54723_", "_54725_", "_54726_", "_54727_", "_54729_", "_54730_", "_54731_", "_54732_",
    "_54733_", "_54734_", "_54736_", "_54737_", "_54738_", "_54739_", "_54740_", "_54741_",
    "_54742_", "_54744_", "_54745_", "_54746_", "_54747_", "_54748_", "_54749_", "_54750_",
    "_54752_", "_54753_", "_54754_", "_54756_", "_54758_", "_54759_", "_54760_", "_54761_",
    "_54762_", "_54763_", "_54764_", "_54765_", "_54767_", "_54768_", "_54769_", "_54770_",
    "_54771_", "_54772_", "_54774_", "_54775_", "_54777_", "_54778_", "_54779_", "_54780_",
    "_54781_", "_54783_", "_54784_", "_54785_", "_54786_", "_54787_", "_54788_", "_54789_",
    "_54790_", "_54791_", "_54792_", "_54793_", "_54794_", "_54795_", "_54796_", "_54797_",
    "_54798_", "_54799_", "_54800_", "_54801_", "_54802_", "_54803_", "_54805_", "_54806_",
    "_54807_", "_54808_", "_54809_", "_54810_", "_54811_", "_54813_", "_54814_", "_54816_",
    "_54817_", "_54818_", "_54819_", "_54820_", "_54821_", "_54823_", "_54824_", "_54825_",
    "_54827_", "_54828_", "_54829_", "_54830_", "_54831_", "_54833_", "_54834_", "_54835_",
    "_54837_", "_54838_", "_54839_", "_54840_", "_54841_", "_54842_", "_54843_", "_54844_",
    "_54845_", "_54846_", "_54847_", "_54848_", "_54849_", "_54850_", "_54979_", "_54982_",
    "_54983_", "_54984_", "_54985_", "_54986_", "_54987_", "_54988_", "_54989_", "_54990_",
    "_54991_", "_54992_", "_54993_", "_54994_", "_54995_", "_54996_", "_54997_", "_54998_",
    "_54999_", "_55000_", "_55001_", "_55002_", "_55003_", "_55004_", "_55005_", "_55006_",
    "_55007_", "_55008_", "_55009_", "_55010_", "_55011_", "_55012_", "_55013_", "_55014_",
    "_55015_", "_55016_", "_55017_", "_55018_", "_55019_", "_55020_", "_55021_", "_55022_",
    "_55023_", "_55024_", "_55025_", "_55026_", "_55027_", "_55028_", "_55029_", "_55030_",
    "_55031_", "_55032_", "_55033_", "_55034_", "_55035_", "_55038_", "_55039_", "_55040_",
    "_55041_", "_55042_", "_55044_", "_55045_", "_55046_", "_55049_", "_55050_", "_55051_",
    "_55052_", "_55053_", "_55054_", "_55055_", "_55056_", "_55057_", "_55058_", "_55059_",
    "_55060_", "_55061_", "_55062_", "_55063_", "_55064_", "_55065_", "_55066_", "_55067_",
    "_55068_", "_55069_", "_55070_", "_55071_", "_55072_", "_55073_", "_55074_", "_55075_",
    "_55076_", "_55077_", "_55080_", "_55081_", "_55082_", "_55083_", "_55085_", "_55086_",
    "_55087_", "_55088_", "_55089_", "_55090_", "_55091_", "_55092_", "_55094_", "_55095_",
    "_55096_", "_55097_", "_55098_", "_55099_", "_55100_", "_55101_", "_55102_", "_55103_",
    "_55104_", "_55105_", "_55106_", "_55107_", "_55108_", "_55109_", "_55110_", "_55111_",
    "_55112_", "_55113_", "_55114_", "_55115_", "_55116_", "_55117_", "_55118_", "_55119_",
    "_55120_", "_55121_", "_55122_", "_55123_", "_55124_", "_55125_", "_55126_", "_55127_",
    "_55130_", "_55131_", "_55132_", "_55133_", "_55134_", "_55135_", "_55136_", "_55137_",
    "_55138_", "_55139_", "_55140_", "_55141_", "_55142_", "_55143_", "_55144_", "_55145_",
    "_55146_", "_55147_", "_55148_", "_55149_", "_55150_", "_55151_", "_55152_", "_55153_",
    "_55154_", "_55155_", "_55156_", "_55214_", "_55215_", "_55216_", "_55217_", "_55218_",
    "_55219_", "_55220_", "_55221_", "_55222_", "_55223_", "_55224_", "_55225_", "_55226_",
    "_55227_", "_55228_", "_55229_", "_55230_", "_55231_", "_55232_", "_55233_", "_55234_",
    "_55235_", "_55236_", "_55237_", "_55238_", "_55239_", "_55240_", "_55241_", "_55242_",
    "_55243_", "_55244_", "_55245_", "_55246_", "_55247_", "_55248_", "_55249_", "_55250_",
    "_55251_", "_55252_", "_55253_", "_55254_", "_55255_", "_55256_", "_55257_", "_55258_",
    "_55259_", "_55260_", "_55261_", "_55262_", "_55263_", "_55264_", "_55265_", "_55266_",
    "_55267_", "_55268_", "_55269_", "_55270_", "_55271_", "_55272_", "_55273_", "_55274_",
    "_55275_", "_55276_", "_55277_", "_55278_", "_55279_", "_55280_", "_55281_", "_55282_",
    "_55283_", "_55284_", "_55285_", "_55286_", "_55287_", "_55288_", "_55289_", "_55290_",
    "_55291_", "_55292_", "_55293_", "_55294_", "_55295_", "_55296_", "_55297_", "_55298_",
    "_55299_", "_55300_", "_55301_", "_55302_", "_55303_", "_55304_", "_55305_", "_55306_",
    "_55307_", "_55308_", "_55309_", "_55310_", "_55311_", "_55312_", "_55313_", "_55314_",
    "_55315_", "_55318_", "_55319_", "_55320_", "_55321_", "_55322_", "_55323_", "_55324_",
    "_55325_", "_55326_", "_55327_", "_55328_", "_55329_", "_55330_", "_55331_", "_55332_",
    "_55333_", "_55334_", "_55335_", "_55337_", "_55338_", "_55340_", "_55341_", "_55342_",
    "_55343_", "_55344_", "_55345_", "_55346_", "_55347_", "_55348_", "_55349_", "_55350_",
    "_55351_", "_55352_", "_55353_", "_55354_", "_55355_", "_55356_", "_55357_", "_55359_",
    "_55360_", "_55362_", "_55363_", "_55364_", "_55365_", "_55366_", "_55367_", "_55368_",
    "_55369_", "_55370_", "_55371_", "_55372_", "_55373_", "_55374_", "_55375_", "_55376_",
    "_55377_", "_55378_", "_55379_", "_55380_", "_55381_", "_87445_", "_87446_", "_87447_",
    "_87448_", "_87449_", "_87450_", "_87453_", "_87454_", "_87455_", "place1285",
    "place1286", "place1287",
]
reason = "The window-rule change replaces the logic in front of the estimator's window, energy, threshold and search_done registers, 465 cells of release 1.1 that feed nothing else, and adds 311 registers. Each group of about ten new registers hangs on a copy of the nearest leaf of the estimator's gated clock, fed from that leaf's input. No other start cell moves or changes."
