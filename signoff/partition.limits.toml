# ------------------------------------------------------------------
# partition.limits.toml  Limits of a swchip partition
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"

# A partition's share of the chip's IR-drop limit (datasheet, section 11.4)
[limits]
ir_drop_pct = 3
