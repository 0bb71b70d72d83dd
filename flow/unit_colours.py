# ============================================================================
# unit_colours.py
# Colours of the edec units in layout pictures
# ============================================================================

# Name: (colour, dither pattern)
colours = {
    "die":          (0x404040, 1),
    "blockage":     (0xe8d8a0, 0),
    "other":        (0xc8c8c8, 0),
    "lane0":        (0xd03030, 0),
    "lane1":        (0xe07020, 0),
    "station":      (0x3060d0, 0),
    "return":       (0x30a0c0, 0),
    "arbiter":      (0x9030c0, 0),
    "save_restore": (0x30a040, 0),
    "tile_input":   (0x80b020, 0),
    "registers":    (0xc040a0, 0),
    "bank":         (0x505050, 0),
    "pin":          (0x000000, 0),
}
