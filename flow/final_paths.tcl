# The finished database that the hand-off and the project's steps read, and
# the folders that they write to. make sets them for the release that it
# works on (release=1.0, the frozen flow's database, or release=1.1, the
# hold ECO's); a session started by hand reads release 1.0's.
proc final_path {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set final_dir [final_path FINAL_DIR build/flow]
set handoff [final_path HANDOFF_DIR build/handoff]
set signoff_dir [final_path SIGNOFF_DIR build/signoff/pasodoble_feq]
