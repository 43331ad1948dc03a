# clock gates in the shift mode
# The kit's clock gates carry their CLK to GCLK arcs "when (ENA) + (!ENA * SE)". With scan_en held at 1, the timer
# passed no edge through them, so every register behind a gate went untimed in this mode: the ECO's shift session
# read +8.9 ps of hold and found no path into u_train.g_entry[1].odd_entry[36] at all, where sign-off, which reads
# the arcs without the condition, found -11.8 ps there (SS) and 84 endpoints under zero at FF (r26, r27). Every
# shift-mode session ($mode shift: the tree stage's repair, the ECO) reads copies of the sequential libraries
# without the condition; in the functional mode scan_en is 0 and the condition reads ENA, so those sessions keep
# the kit's views.
if {[info exists mode] && $mode eq "shift"} {
  set icg_dir $build_dir/liberty_shift
  file mkdir $icg_dir
  foreach key [array names libs] {
    set patched {}
    foreach lib $libs($key) {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set count [regsub -all -line {^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$} $text {} text]
        if {$count != 40} {
          utl::error STA 901 "[file tail $lib]: $count clock gate arc conditions found, expected 40"
        }
        set lib $icg_dir/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
      }
      lappend patched $lib
    }
    set libs($key) $patched
  }
}

# liberty of every corner in $corners, with the memory's copy
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {LVT SLVT RVT} {
    foreach lib $libs($corner,$flavour) {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_lib
}
