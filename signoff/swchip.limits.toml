# ------------------------------------------------------------------
# swchip.limits.toml  Limits of the swchip top level
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"

# The top level's share of the chip's IR-drop limit (datasheet, section 11.4)
[limits]
ir_drop_pct = 2
