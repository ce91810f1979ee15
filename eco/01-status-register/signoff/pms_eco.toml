# The block as released: release 1.3's layout with the ECOs of eco/ applied
# by make (flow/scripts/eco_logic.py and eco_patch.tcl, then the routed hold
# and slew ECO and the final stage)
include = ["signoff/pms.limits.toml", "signoff/pms.common.toml"]
name = "pms"
design = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pms/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/pms/eco/$stage.odb"
gds = "build/flow/results/asap7/pms/eco/6_final.gds"

# No start cell moves. The ECO removes the start's logic that the new
# address decode and read multiplexer no longer use: the 153 cells below are
# the removed cells that eco_logic.py lists in
# build/flow/results/asap7/pms/eco/eco_logic.txt, named as the frozen check
# prints them.
[frozen]
start = "build/flow/results/asap7/pms/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "STATUS register (eco/01-status-register): the removed cells are the start's address-error decode and the read multiplexer of register_data[15:0], which the new decode and multiplexer replace"
except = [
    "u_registers._2577_", "u_registers._2578_", "u_registers._2580_", "u_registers._2581_",
    "u_registers._2593_", "u_registers._2594_", "u_registers._2596_", "u_registers._2616_",
    "u_registers._2633_", "u_registers._2634_", "u_registers._2635_", "u_registers._2636_",
    "u_registers._2645_", "u_registers._2646_", "u_registers._2650_", "u_registers._2655_",
    "u_registers._2657_", "u_registers._2658_", "u_registers._2660_", "u_registers._2668_",
    "u_registers._2669_", "u_registers._2670_", "u_registers._2671_", "u_registers._2677_",
    "u_registers._2678_", "u_registers._2685_", "u_registers._2699_", "u_registers._2700_",
    "u_registers._2701_", "u_registers._2704_", "u_registers._2705_", "u_registers._2706_",
    "u_registers._2708_", "u_registers._2711_", "u_registers._2712_", "u_registers._2713_",
    "u_registers._2721_", "u_registers._2722_", "u_registers._2723_", "u_registers._2724_",
    "u_registers._2730_", "u_registers._2731_", "u_registers._2738_", "u_registers._2747_",
    "u_registers._2748_", "u_registers._2749_", "u_registers._2750_", "u_registers._2756_",
    "u_registers._2757_", "u_registers._2764_", "u_registers._2776_", "u_registers._2782_",
    "u_registers._2783_", "u_registers._2785_", "u_registers._2786_", "u_registers._2787_",
    "u_registers._2788_", "u_registers._2789_", "u_registers._2790_", "u_registers._2801_",
    "u_registers._2807_", "u_registers._2808_", "u_registers._2810_", "u_registers._2811_",
    "u_registers._2812_", "u_registers._2813_", "u_registers._2814_", "u_registers._2815_",
    "u_registers._2823_", "u_registers._2824_", "u_registers._2825_", "u_registers._2826_",
    "u_registers._2832_", "u_registers._2833_", "u_registers._2840_", "u_registers._2853_",
    "u_registers._2859_", "u_registers._2860_", "u_registers._2867_", "u_registers._2870_",
    "u_registers._2873_", "u_registers._2874_", "u_registers._2877_", "u_registers._2878_",
    "u_registers._2879_", "u_registers._2880_", "u_registers._2881_", "u_registers._2882_",
    "u_registers._2883_", "u_registers._2884_", "u_registers._2885_", "u_registers._2886_",
    "u_registers._2887_", "u_registers._2888_", "u_registers._2891_", "u_registers._2892_",
    "u_registers._2901_", "u_registers._2902_", "u_registers._2903_", "u_registers._2904_",
    "u_registers._2910_", "u_registers._2911_", "u_registers._2918_", "u_registers._2939_",
    "u_registers._2940_", "u_registers._2941_", "u_registers._2942_", "u_registers._2943_",
    "u_registers._2944_", "u_registers._2945_", "u_registers._2950_", "u_registers._2951_",
    "u_registers._2952_", "u_registers._2953_", "u_registers._2955_", "u_registers._2956_",
    "u_registers._2961_", "u_registers._2962_", "u_registers._2970_", "u_registers._2978_",
    "u_registers._2983_", "u_registers._2984_", "u_registers._2985_", "u_registers._2986_",
    "u_registers._2991_", "u_registers._2992_", "u_registers._2993_", "u_registers._3002_",
    "u_registers._3003_", "u_registers._3004_", "u_registers._3005_", "u_registers._3006_",
    "u_registers._3007_", "u_registers._3012_", "u_registers._3013_", "u_registers._3014_",
    "u_registers._3015_", "u_registers._3016_", "u_registers._3021_", "u_registers._3022_",
    "u_registers._3023_", "u_registers._3034_", "u_registers._3035_", "u_registers._3036_",
    "u_registers._3037_", "u_registers._3042_", "u_registers._3043_", "u_registers._3044_",
    "u_registers._3045_", "u_registers._3046_", "u_registers._4173_", "u_registers._4174_",
    "u_registers._4175_"
]

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

# At most twice the changed cone as synthesized: the new netlist's 751 cells
# in the fan-in of the re-driven nets, back to registers, memories and ports
# (eco_logic.txt)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 1502

# 1% of the start's 79,342 nets
[[goal]]
figure = "nets_rerouted"
max = 793

# Release 1.3's margins, to 0.1 ps (run 021)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0758

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0032

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0127

[[goal]]
figure = "clock_skew_ns"
max = 0.0415

# the hand-off views as committed, against the ones that make views builds
[[rebuilt]]
committed = "views/pms.lef"
built = "build/views/pms.lef"

[[rebuilt]]
committed = "views/pms_*.lib"
built = "build/views/pms_*.lib"
