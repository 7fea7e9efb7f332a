# An offset window that no SRAM clock pin of the layout reaches, so that every pin is named
dict set limits least_offset 0.9
dict set limits most_offset 1.0
