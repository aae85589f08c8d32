# Files that one hand-off SDC touches while OpenSTA reads it

source [file dirname [info script]]/block_libraries.tcl
set views [file normalize $::env(CHECK_VIEWS)]

read_block_libraries $::env(CHECK_CORNER) [file normalize $::env(CHECK_LIB_DIR)]
read_verilog $views/sesia_fcp.v
link_design sesia_fcp

namespace eval watch {
  variable touched {}
  variable renamed {}
  # file subcommands that only work on the name are not a touch
  variable name_only {dirname extension join nativename normalize pathtype rootname separator split tail}
}

proc watch::note {command path} {
  variable touched
  lappend touched [list $command [::watch::real_file normalize $path]]
}

# Every argument of a reader or writer that names a file on disk, and its last argument
proc watch::note_arguments {command arguments} {
  foreach argument $arguments {
    if {[::watch::real_file exists $argument]} { note $command $argument }
  }
  if {[llength $arguments]} { note $command [lindex $arguments end] }
}

proc watch::paths {command arguments} {
  switch -- $command {
    source - load {
      set names [lsearch -all -inline -not -glob $arguments -*]
      note $command [lindex $names [expr {$command eq "source" ? "end" : 0}]]
    }
    open {
      set name [lindex $arguments 0]
      if {[string index $name 0] eq "|"} {
        set program [lindex [string range $name 1 end] 0]
        variable touched
        lappend touched [list open "pipe to $program"]
      } else {
        note open $name
      }
    }
    exec {
      set program [lindex [lsearch -all -inline -not -glob $arguments -*] 0]
      variable touched
      lappend touched [list exec "program $program"]
    }
    package {
      if {[lindex $arguments 0] in {require ifneeded present}} {
        variable touched
        lappend touched [list package "package [lrange $arguments 1 end]"]
      }
    }
    glob {
      set directory [pwd]
      set patterns {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -directory - -path { set directory [lindex $arguments [incr index]] }
          -types { incr index }
          -join - -nocomplain - -tails - -- {}
          default { lappend patterns $word }
        }
      }
      foreach pattern $patterns { note glob [::watch::real_file dirname [::watch::real_file join $directory $pattern]] }
    }
    file {
      variable name_only
      set subcommand [lindex $arguments 0]
      if {$subcommand ni $name_only && [llength $arguments] > 1} {
        foreach name [lsearch -all -inline -not -glob [lrange $arguments 1 end] -*] { note "file $subcommand" $name }
      }
    }
    default { note_arguments $command $arguments }
  }
}

proc watch::begin {commands} {
  variable renamed
  foreach command $commands {
    rename ::$command ::watch::real_$command
    proc ::$command {args} [format {
      ::watch::paths %s $args
      uplevel 1 [list ::watch::real_%s {*}$args]
    } [list $command] $command]
    lappend renamed $command
  }
}

proc watch::end {} {
  variable renamed
  foreach command $renamed {
    rename ::$command {}
    rename ::watch::real_$command ::$command
  }
  set renamed {}
}

# Readers and writers
# The Tcl file commands, and every OpenSTA command that opens a file by name
set commands {source open load exec glob package file include}
foreach command [concat [info commands ::read_*] [info commands ::write_*]] {
  lappend commands [string trimleft $command :]
}

cd $views
set sdc $::env(CHECK_SDC)
watch::begin $commands
set failed [catch {read_sdc $sdc} message]
watch::end
foreach entry [lsort -unique $watch::touched] {
  puts "TOUCHED [lindex $entry 0] | [lindex $entry 1]"
}
if {$failed} { error "read_sdc $sdc: $message" }
puts "END"
