include = "signoff/ring_conc_133.limits.toml"
design = "designs/ring_conc_23.json"
related_clocks = [["clk_core", "clk_ring"]]

# release 2.3: the functional ECO of the release 2.3 repairs on the routed release 2.2 partition
[files]
synth = "build/ring_conc_23/synth.v"
def = "build/ring_conc_23/final.def"
gds = "build/ring_conc_23/final.gds"

[frozen]
start = "build/ring_conc_22/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the cells whose logic the ECO replaces, as its patch removes them (make eco-frozen-list-23)
except = [
  "_15865_", "_16224_", "_16242_", "_16243_", "_16251_", "_16257_", "_16258_", "_16259_",
  "_16260_", "_16273_", "_16286_", "_16287_", "_16297_", "_16298_", "_16299_", "_16309_",
  "_16317_", "_16326_", "_16335_", "_16343_", "_16351_", "_16360_", "_16370_", "_16380_",
  "_16391_", "_16399_", "_16400_", "_16409_", "_16417_", "_16422_", "_16423_", "_16424_",
  "_16425_", "_16435_", "_16444_", "_16450_", "_16451_", "_16460_", "_16471_", "_16472_",
  "_16483_", "_16484_", "_16491_", "_16495_", "_16500_", "_16505_", "_16515_", "_16524_",
  "_16533_", "_16542_", "_16543_", "_16551_", "_16559_", "_16568_", "_16569_", "_16575_",
  "_16576_", "_16577_", "_16578_", "_16584_", "_16585_", "_16594_", "_16597_", "_16604_",
  "_16613_", "_16614_", "_16619_", "_16622_", "_16623_", "_16624_", "_16625_", "_16632_",
  "_16642_", "_16643_", "_16652_", "_16661_", "_16669_", "_16677_", "_16681_", "_16688_",
  "_16697_", "_16706_", "_16712_", "_16713_", "_16714_", "_16715_", "_16724_", "_16733_",
  "_16743_", "_16751_", "_16759_", "_16767_", "_16776_", "_16781_", "_16786_", "_16789_",
  "_16790_", "_16798_", "_16806_", "_16814_", "_16822_", "_16829_", "_16841_", "_16842_",
  "_16849_", "_16858_", "_16865_", "_16866_", "_16867_", "_16876_", "_16885_", "_16889_",
  "_16893_", "_16894_", "_16899_", "_16906_", "_16915_", "_16923_", "_16924_", "_17126_",
  "_17135_", "_17139_", "_17144_", "_17153_", "_17163_", "_17168_", "_17169_", "_17170_",
  "_17173_", "_17174_", "_17183_", "_17198_", "_17199_", "_17208_", "_17217_", "_17226_",
  "_17234_", "_17242_", "_17248_", "_17249_", "_17250_", "_17251_", "_17261_", "_17262_",
  "_17271_", "_17280_", "_17289_", "_17296_", "_17297_", "_17298_", "_17307_", "_17316_",
  "_17325_", "_17337_", "_17338_", "_17347_", "_17355_", "_17360_", "_17368_", "_17372_",
  "_17377_", "_17382_", "_17389_", "_17390_", "_17400_", "_17401_", "_17403_", "_17415_",
  "_17416_", "_17423_", "_17426_", "_17433_", "_17442_", "_17451_", "_17461_", "_17470_",
  "_17479_", "_17484_", "_17493_", "_17502_", "_17503_", "_17511_", "_17519_", "_17527_",
  "_17536_", "_17537_", "_17548_", "_17549_", "_17559_", "_26384_", "_26385_", "_26387_",
  "_26389_", "_26390_", "_26391_", "_26392_", "_26394_", "_26395_", "_26396_", "_26397_",
  "_26398_", "_26399_", "_26400_", "_26401_", "_26402_", "_26403_", "_26404_", "_26405_",
  "_26406_", "_26407_", "_26408_", "_26409_", "_26410_", "_26411_", "_26412_", "_26413_",
  "_26414_", "_26415_", "_26416_", "_26418_", "_26419_", "_26420_", "_26421_", "_26422_",
  "_26423_", "_26424_", "_26425_", "_26426_", "_26427_", "_26428_", "_26429_", "_26431_",
  "_26433_", "_26434_", "_26435_", "_26436_", "_26437_", "_26438_", "_26439_", "_26440_",
  "_26441_", "_26442_", "_26443_", "_26444_", "_26445_", "_26446_", "_26447_", "_26448_",
  "_26449_", "_26450_", "_26451_", "_26452_", "_26453_", "_26454_", "_26455_", "_26456_",
  "_26457_", "_26458_", "_26459_", "_26460_", "_26461_", "_26462_", "_26463_", "_26465_",
  "_26467_", "_26468_", "_26469_", "_26470_", "_26471_", "_26472_", "_26473_", "_26474_",
  "_26475_", "_26476_", "_26477_", "_26479_", "_26480_", "_26481_", "_26482_", "_26483_",
  "_26484_", "_26485_", "_26488_", "_26492_", "_26493_", "_26494_", "_26495_", "_26496_",
  "_26497_", "_26498_", "_26499_", "_26500_", "_26501_", "_26502_", "_26503_", "_26504_",
  "_26505_", "_26506_", "_26507_", "_26508_", "_26509_", "_26510_", "_26511_", "_26512_",
  "_26513_", "_26514_", "_26517_", "_26520_", "_26521_", "_26522_", "_26523_", "_26524_",
  "_26525_", "_26526_", "_26527_", "_26528_", "_26529_", "_26530_", "_26531_", "_26532_",
  "_26534_", "_26536_", "_26537_", "_26538_", "_26539_", "_26540_", "_26541_", "_26542_",
  "_26544_", "_26546_", "_26547_", "_26548_", "_26549_", "_26550_", "_26551_", "_26552_",
  "_26553_", "_26554_", "_26555_", "_26556_", "_26557_", "_26558_", "_26559_", "_26562_",
  "_26564_", "_26566_", "_26567_", "_26568_", "_26569_", "_26570_", "_26571_", "_26572_",
  "_26573_", "_26574_", "_26576_", "_26577_", "_26578_", "_26579_", "_26580_", "_26581_",
  "_26582_", "_26583_", "_26584_", "_26585_", "_26586_", "_26587_", "_26588_", "_26589_",
  "_26590_", "_26591_", "_26592_", "_26593_", "_26594_", "_26595_", "_26596_", "_26597_",
  "_26599_", "_26601_", "_26602_", "_26603_", "_26604_", "_26605_", "_26606_", "_26607_",
  "_26608_", "_26609_", "_26610_", "_26611_", "_26612_", "_26615_", "_26619_", "_26620_",
  "_26621_", "_26622_", "_26623_", "_26624_", "_26625_", "_26626_", "_26627_", "_26628_",
  "_26629_", "_26630_", "_26631_", "_26632_", "_26633_", "_26634_", "_26635_", "_26636_",
  "_26637_", "_26638_", "_26639_", "_26640_", "_26641_", "_26642_", "_26643_", "_26644_",
  "_26645_", "_26646_", "_26647_", "_26649_", "_26650_", "_26651_", "_26653_", "_26655_",
  "_26656_", "_26657_", "_26658_", "_26659_", "_26660_", "_26661_", "_26662_", "_26663_",
  "_26664_", "_26665_", "_26666_", "_26667_", "_26668_", "_26669_", "_26670_", "_26673_",
  "_26677_", "_26678_", "_26679_", "_26680_", "_26682_", "_26684_", "_26685_", "_26686_",
  "_26687_", "_26688_", "_26689_", "_26690_", "_26692_", "_26694_", "_26695_", "_26696_",
  "_26697_", "_26698_", "_26699_", "_26700_", "_26702_", "_26704_", "_26705_", "_26706_",
  "_26709_", "_26710_", "_26711_", "_26712_", "_26713_", "_26714_", "_26715_", "_26716_",
  "_26717_", "_26718_", "_26719_", "_26720_", "_26721_", "_26722_", "_26723_", "_26724_",
  "_26725_", "_26726_", "_26727_", "_26728_", "_26729_", "_26730_", "_26731_", "_26732_",
  "_26733_", "_26734_", "_26735_", "_26737_", "_26739_", "_26740_", "_26741_", "_26744_",
  "_26748_", "_26749_", "_26750_", "_26751_", "_26752_", "_26753_", "_26754_", "_26755_",
  "_26756_", "_26757_", "_26758_", "_26761_", "_26764_", "_26765_", "_26766_", "_26767_",
  "_26768_", "_26769_", "_26771_", "_26772_", "_26773_", "_26774_", "_26775_", "_26776_",
  "_26777_", "_26778_", "_26779_", "_26780_", "_26781_", "_26782_", "_26783_", "_26784_",
  "_26785_", "_26786_", "_26787_", "_26788_", "_26789_", "_26790_", "_26791_", "_26792_",
  "_26793_", "_26794_", "_26795_", "_26796_", "_26797_", "_26798_", "_26799_", "_26800_",
  "_26801_", "_26802_", "_26803_", "_26804_", "_26805_", "_26806_", "_26807_", "_26808_",
  "_26809_", "_26811_", "_26813_", "_26814_", "_26815_", "_26816_", "_26817_", "_26818_",
  "_26819_", "_26820_", "_26821_", "_26822_", "_26823_", "_26824_", "_26825_", "_26826_",
  "_26827_", "_26828_", "_26829_", "_26830_", "_26831_", "_26832_", "_26833_", "_26834_",
  "_26835_", "_26836_", "_26837_", "_26838_", "_26839_", "_26840_", "_26841_", "_26842_",
  "_26843_", "_26844_", "_26845_", "_26846_", "_26847_", "_26848_", "_26849_", "_26850_",
  "_26851_", "_26852_", "_26853_", "_26854_", "_26855_", "_26856_", "_26857_", "_26858_",
  "_26859_", "_26860_", "_26861_", "_26862_", "_26863_", "_26865_", "_26867_", "_26868_",
  "_26869_", "_26870_", "_26871_", "_26872_", "_26875_", "_26879_", "_26880_", "_26881_",
  "_26882_", "_26883_", "_26884_", "_26885_", "_26886_", "_26887_", "_26888_", "_26889_",
  "_26892_", "_26896_", "_26897_", "_26898_", "_26900_", "_26901_", "_26903_", "_26904_",
  "_26906_", "_26907_", "_26908_", "_26909_", "_26910_", "_26911_", "_26912_", "_26913_",
  "_26914_", "_26915_", "_26916_", "_26917_", "_26918_", "_26919_", "_26920_", "_26921_",
  "_26924_", "_26928_", "_26929_", "_26930_", "_26931_", "_26933_", "_26934_", "_26935_",
  "_26936_", "_26937_", "_26938_", "_26939_", "_26940_", "_26941_", "_26942_", "_26943_",
  "_26944_", "_26945_", "_26946_", "_26947_", "_26948_", "_26949_", "_26950_", "_26951_",
  "_26952_", "_26953_", "_26954_", "_26955_", "_26956_", "_26958_", "_26962_", "_26963_",
  "_26964_", "_26965_", "_26966_", "_26967_", "_26968_", "_26971_", "_26975_", "_26976_",
  "_26977_", "_26978_", "_26979_", "_26980_", "_26981_", "_26982_", "_26983_", "_26984_",
  "_26985_", "_26986_", "_26987_", "_26988_", "_26989_", "_26990_", "_26991_", "_26992_",
  "_26993_", "_26994_", "_26995_", "_26996_", "_26997_", "_26998_", "_26999_", "_27000_",
  "rebuffer1001", "rebuffer2301", "rebuffer2457", "rebuffer623", "rebuffer647", "rebuffer652", "rebuffer653", "rebuffer654",
  "rebuffer656", "rebuffer664", "rebuffer668", "rebuffer861", "rebuffer866", "rebuffer874", "rebuffer876", "rebuffer879",
  "rebuffer882", "rebuffer888", "rebuffer892", "rebuffer899", "rebuffer902", "rebuffer907", "rebuffer909", "rebuffer912",
  "rebuffer924", "rebuffer931", "rebuffer935", "rebuffer937", "rebuffer991",
]
reason = "the ECO changes the sample counts of the history writer, so the partition keeps release 2.2's ports, pins, pin order, outline and clock tree, and every placed cell, spare cells included, stays where it was but those listed, which the ECO removes because new cells take over their logic"

# the cases of the release 2.3 repairs, beside the released bench's twelve runs
[[extra_bench]]
top = "vbc_hub_tb"
files = ["build/r23/src/rtl/arm_stats.sv", "build/r23/src/rtl/axil_regs.sv", "build/r23/src/rtl/clock_gen.sv",
         "build/r23/src/rtl/clock_mux.sv", "build/r23/src/rtl/cmd_dist.sv", "build/r23/src/rtl/rec_buffer.sv",
         "build/r23/src/rtl/reset_ctrl.sv", "build/r23/src/rtl/sram_256x32.sv", "build/r23/src/rtl/sync_cell.sv",
         "build/r23/src/rtl/timebase.sv", "build/r23/src/rtl/vbc_hub.sv", "build/r23/src/rtl/vc_port.sv",
         "build/r23/src/tb/vbc_hub_tb.sv"]
plusargs = ["+test=stale_frame_start", "+test=reset_held_commands", "+test=reset_repeat"]

# results of present submodules missing from the records of the worst run
[[goal]]
figure = "bench_max_missed_results"
max = 0

# the ECO's size against its start, recorded
[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# release 2.1's goal, the spare registers' clock power included
[[goal]]
figure = "power_mw"
max = 16.5

# The cells are timed with the kit's own Liberty, which synthesis, the layout flow, the
# partition's views and the project's sessions read, in place of the flow platform's copy of
# an earlier revision whose delays are shorter.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ring_conc_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_conc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_conc.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the record buffers of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# port budgets from the top's floorplan and clock plan (doc/constraints.rst)
[[timing.port]]
name = ["cw_rx_*", "ccw_rx_*", "cw_tx_*", "ccw_tx_*"]
modes = ["func"]
input_ns = [15.1, 16.7]
output_ns = [0.0, 17.0]
against = "pin"

[[timing.port]]
name = ["tb_*", "cmd_*", "res_valid", "res_data*", "stat_*"]
modes = ["func"]
input_ns = [-0.2, 3.9]
output_ns = [0.0, 3.95]
against = "mean"

[[timing.port]]
name = ["rst_n", "res_ready"]
modes = ["func"]
input_ns = [-0.2, 1.4]
against = "mean"

[[timing.port]]
name = ["*"]
input_pct = [50, 50]
output_pct = [0, 50]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets and clocks are switched for test in the top, so the partition reads only scan_en; the port keeps the partition's test interface the same as the top's"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, open while the launching clock is low, to give the next domain half a shift cycle of hold"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
