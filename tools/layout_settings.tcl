# Settings of the layout tool that the flow's OpenROAD scripts cannot state themselves

# The repairs would otherwise buffer nets against crosstalk, which no limit of the block
# asks for.
set_signoff_parts -noise_cures 0

# With the slow and fast corners loaded, the end-of-run checks name no scene and take the
# first, which --no-guess reports as STA-1556. The stage scripts time both corners themselves.
check_run -allow STA-1556

# The router reads the technology LEF's density, current density and preferred enclosure
# rules but holds no step to them (DRT-9890). Density and current density are judged at
# sign-off, and the preferred enclosures are preferences only.
check_run -allow DRT-9890

# A routed ECO that hangs an SRAM clock trim on another tree net times that net on an
# estimate until the next extraction (STA-3192). The ECO extracts again before it reads a
# delay there.
check_run -allow {STA-3192:sram_clock_trim_}
