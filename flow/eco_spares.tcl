# connections of the ECO's spare cells, read from its change description.
# every reference is resolved on the unchanged database before any pin
# moves, so net:INST/PIN always names release 2.0's net

proc read_spare_changes {path} {
  set file [open $path]
  set connections {}
  set moves {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split [regsub -all {\s+} $line " "] " "]
    if {[lindex $words 0] eq "move"} {
      if {[llength $words] != 4} {
        error "cannot read the change line: $line"
      }
      lappend moves [lrange $words 1 end]
    } else {
      if {[llength $words] != 3} {
        error "cannot read the change line: $line"
      }
      lappend connections $words
    }
  }
  close $file
  return [list $connections $moves]
}

proc find_iterm {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc resolve_net {block reference} {
  if {[string match new:* $reference]} {
    set name [string range $reference 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {![string match net:* $reference]} {
    error "unknown reference $reference"
  }
  set path [string range $reference 4 end]
  set cut [string last / $path]
  set net [[find_iterm $block [string range $path 0 [expr {$cut - 1}]] [string range $path [expr {$cut + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "$path is on no net"
  }
  return $net
}

# returns the changed nets by name, with the pins that each gained and lost
proc apply_spare_changes {path} {
  set block [ord::get_db_block]
  lassign [read_spare_changes $path] connections moves
  set resolved {}
  foreach connection $connections {
    lassign $connection name pin reference
    if {![string match spare_* $name]} {
      error "$name is not a spare cell"
    }
    lappend resolved [list [find_iterm $block $name $pin] [resolve_net $block $reference]]
  }
  foreach move $moves {
    lassign $move name pin reference
    lappend resolved [list [find_iterm $block $name $pin] [resolve_net $block $reference]]
  }
  set changes {}
  foreach item $resolved {
    lassign $item iterm net
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend changes [$old getName] lost $label
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict lappend changes [$net getName] gained $label
  }
  return $changes
}
