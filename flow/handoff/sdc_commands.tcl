# The commands of an SDC file, one string each: continued lines joined,
# blank lines and comments left out. A command left open at the end of the
# file stops the session.
proc sdc_commands { path } {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set commands {}
  set command ""
  foreach line $lines {
    append command $line \n
    if { ![info complete $command] || [regexp {\\\n$} $command] } {
      continue
    }
    set words [string trim $command]
    set command ""
    if { $words != "" && [string index $words 0] != "#" } {
      lappend commands $words
    }
  }
  if { [string trim $command] != "" } {
    error "$path ends inside a command: [string range [string trim $command] 0 79]"
  }
  return $commands
}
