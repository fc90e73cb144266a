# A run-time copy of one of the kit's sequential Liberty files without the
# clock gates' condition on their clock arcs. OpenSTA passes no edge through
# an ICG whose enable or test enable is held at 1, so with the kit's file the
# registers behind a gate are left untimed in shift (scan_en high), and a
# clock's mean arrival is taken over the ungated registers alone. The
# sign-off command times them, and so do the sessions that read this copy.
# Returns the copy's path; other files are returned as they are.

proc ungated_liberty { library folder writer } {
  if { ![string match *_SEQ_* [file tail $library]] } {
    return $library
  }
  set name [file rootname [file tail $library]]
  if { [file extension $name] eq ".lib" } {
    set name [file rootname $name]
  }
  set copy [file join $folder $name.lib]
  if { [file exists $copy] } {
    return $copy
  }
  if { [file extension $library] eq ".gz" } {
    set text [exec gzip -dc $library]
  } else {
    set handle [open $library]
    set text [read $handle]
    close $handle
  }
  set count [regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]
  if { $count == 0 } {
    error "no clock gate condition found in $library"
  }
  file mkdir $folder
  set handle [open $copy.tmp w]
  puts -nonewline $handle "/* Written by $writer: [file tail $library] without the ICG clock arc conditions */\n$text"
  close $handle
  file rename -force $copy.tmp $copy
  return $copy
}
