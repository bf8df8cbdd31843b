lassign $argv platform_dir output
set platform_dont_use $::env(PLATFORM_DONT_USE)

proc read_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# cells of the kit, by flavour
set liberty_cells {}
foreach path [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    dict set liberty_cells $name 1
  }
}
set layout_cells {}
foreach path [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] {
  foreach {match name} [regexp -all -inline {\nMACRO ([A-Za-z0-9_]+)} [read_text $path]] {
    dict set layout_cells $name 1
  }
}

proc need {kind names} {
  foreach name $names {
    if {![dict exists $::liberty_cells $name] && ![dict exists $::layout_cells $name]} {
      error "$kind cell $name is not in the installed platform"
    }
  }
  return $names
}

proc matches {pattern} {
  set found [lsearch -all -inline -glob [dict keys $::liberty_cells] $pattern]
  if {![llength $found]} {
    error "don't-use pattern $pattern matches no cell of the installed platform"
  }
  return $pattern
}

proc dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# don't-use list, the platform's and ours
# DFFHQx4 and DFFLQx4 have no scan twin. Falling-edge flops and latches have no use in this design.
set dont_use {}
foreach pattern $platform_dont_use {
  lappend dont_use [matches $pattern]
}
foreach pattern {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*} {
  lappend dont_use [matches $pattern]
}

# synthesis maps to LVT alone, and repair may reach SLVT
set synthesis_dont_use {}
foreach pattern {*_ASAP7_75t_R *_ASAP7_75t_SL} {
  lappend synthesis_dont_use [matches $pattern]
}

# clock tree, hold, tie, tap and filler cells
set clock_buffers [need clock {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}]
set hold_buffers [need hold {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L}]
set tie_high [need tie TIEHIx1_ASAP7_75t_L]
set tie_low [need tie TIELOx1_ASAP7_75t_L]
set tap [need tap TAPCELL_ASAP7_75t_L]
set fillers [need filler {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}]

foreach name [concat $clock_buffers $hold_buffers $tie_high $tie_low] {
  if {[dont_use $name]} {
    error "$name is needed by the flow but is on the don't-use list"
  }
}

set channel [open $output w]
puts $channel "MRT_DONT_USE_CELLS = [join $dont_use]"
puts $channel "MRT_SYNTH_DONT_USE = [join $synthesis_dont_use]"
puts $channel "MRT_CTS_BUF_LIST = [join $clock_buffers]"
puts $channel "MRT_HOLD_BUFFERS = [join $hold_buffers]"
puts $channel "MRT_TIEHI = $tie_high H"
puts $channel "MRT_TIELO = $tie_low L"
puts $channel "MRT_TAP_CELL = $tap"
puts $channel "MRT_FILL_CELLS = [join $fillers]"
close $channel
