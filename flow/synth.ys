# Full synthesis after read_slang --best-effort-hierarchy
hierarchy -check -top mimo_top

# The units that the floorplan places are synthesized as modules of their
# own and flattened at the end, so every cell of a unit carries the unit's
# instance path. Flattened first, ABC named cells after whichever net it
# kept, which could be another unit's.
setattr -mod -set keep_hierarchy 1 lane$* shared_selector$* ethernet_port$* link_framer$* link_phy$* slot_timing$* ref_monitor$* link_sequencer$*

# The two links' fallback copy enables are equal, and opt_merge would leave
# one set driving both framers' copies across the die. A keep attribute in
# the RTL does not reach these cells, so it is set here.
setattr -set keep 1 link_sequencer$*/c:*gen_copy*link_enable
synth_ecp5 -nowidelut -top mimo_top
tee -q -o build/synth/units.json stat -json

setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
# both links keep their own 16 copy enables
select -assert-count 32 w:*gen_copy*link_enable %ci1:+[Q] t:TRELLIS_FF %i
tee -q -o build/synth/stat.txt stat
write_json build/synth/mimo_top.json
