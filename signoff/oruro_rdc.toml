include = "signoff/oruro_rdc.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
