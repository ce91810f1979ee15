# Release 1.3: the start database of the ECOs, built from release 1.3's RTL
# (rtl/ with the ECOs' diffs reversed, laid by make in build/release-1.3)
include = ["signoff/pms.limits.toml", "signoff/pms.common.toml"]
design = "build/release-1.3/design.json"

# the stage whose database is judged; a whole run takes the final one
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pms/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pms/base/$stage.odb"
gds = "build/flow/results/asap7/pms/base/6_final.gds"
