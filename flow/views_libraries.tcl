# Liberty files of one corner: the five groups of each flavour with the dates that the
# platform's lists name (the kit also holds a later SIMPLE_RVT_FF file, which the flow does
# not read), and both SRAMs, whose views are typical only. SEQ files are read from mended
# copies in the folder given.
proc corner_libraries { platform_dir corner folder } {
  switch $corner {
    slow {
      set code SS
    }
    typical {
      set code TT
    }
    fast {
      set code FF
    }
    default {
      error "corner_libraries: the corner must be slow, typical or fast, not '$corner'"
    }
  }
  set libraries {}
  foreach vt {LVT SLVT RVT} {
    foreach {group file_end} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz
                              INVBUF 220122.lib.gz SEQ 220123.lib} {
      set library $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$file_end
      if { ![file exists $library] } {
        error "corner_libraries: missing library $library"
      }
      if { $group eq "SEQ" } {
        set library [open_clock_gates $library $folder]
      }
      lappend libraries $library
    }
  }
  lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib
  lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  return $libraries
}

# The kit's clock gates put the condition "(ENA) + (!ENA * SE)" on their falling clock arc.
# With SE held at 1 (scan shift) OpenSTA then disables the gate's default arc, so no rising
# edge passes and no path to a register behind a gate is timed. The copy drops that condition.
proc open_clock_gates { library folder } {
  set file [open $library]
  set text [read $file]
  close $file
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if { [regsub -all $pattern $text {\1} text] == 0 } {
    return $library
  }
  file mkdir $folder
  set copy $folder/[file tail $library]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}
