namespace eval kit_replace {
  # same function at the smallest drive that the update keeps
  variable swaps {
    INVxp33       INVxp67
    NAND2xp33     NAND2xp5
    NAND3xp33     NAND3x1
    NOR2xp33      NOR2xp67
    NOR3xp33      NOR3x1
    AOI21xp33     AOI21xp5
    AOI22xp33     AOI22xp5
    AOI31xp33     AOI31xp67
    OAI21xp33     OAI21xp5
    OAI22xp33     OAI22xp5
    OAI31xp33     OAI31xp67
    O2A1O1Ixp33   O2A1O1Ixp5
    NAND4xp25     NAND4xp75
    NOR4xp25      NOR4xp75
  }

  # Masters with no other drive become two cells: the first drives a new net (-) and the second drives the
  # old output. Each pin is listed with the old pin or the new net that it takes. Where the kit has a smaller
  # inverting cell that takes one AND or OR term from the first cell, that pair is used, so that the other
  # inputs keep one stage. Otherwise the non-inverting cell of the same function is followed by an inverter.
  variable pairs {
    A2O1A1Ixp33    {AO21x1  {A1 A1 A2 A2 B B Y -}           NAND2xp5  {A - B C Y Y}}
    A2O1A1O1Ixp25  {AO21x1  {A1 A1 A2 A2 B B Y -}           AOI21xp5  {A1 - A2 C B D Y Y}}
    AOI32xp33      {AND3x1  {A A1 B A2 C A3 Y -}            AOI21xp5  {A1 B1 A2 B2 B - Y Y}}
    AOI33xp33      {AO33x2  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y -}  INVxp67 {A - Y Y}}
    AOI222xp33     {AND2x2  {A C1 B C2 Y -}                 AOI221xp5 {A1 A1 A2 A2 B1 B1 B2 B2 C - Y Y}}
    AOI311xp33     {AND2x2  {A A1 B A2 Y -}                 AOI211xp5 {A1 - A2 A3 B B C C Y Y}}
    AOI321xp33     {AND3x1  {A A1 B A2 C A3 Y -}            AOI211xp5 {A1 B1 A2 B2 B - C C Y Y}}
    AOI331xp33     {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y -}  INVxp67 {A - Y Y}}
    AOI332xp33     {AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y -}  INVxp67 {A - Y Y}}
    AOI333xp33     {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y -}  INVxp67 {A - Y Y}}
    OAI32xp33      {OR3x1   {A A1 B A2 C A3 Y -}            OAI21xp5  {A1 B1 A2 B2 B - Y Y}}
    OAI33xp33      {OA33x2  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y -}  INVxp67 {A - Y Y}}
    OAI222xp33     {OR2x2   {A C1 B C2 Y -}                 OAI221xp5 {A1 A1 A2 A2 B1 B1 B2 B2 C - Y Y}}
    OAI311xp33     {OR2x2   {A A1 B A2 Y -}                 OAI211xp5 {A1 - A2 A3 B B1 C C1 Y Y}}
    OAI321xp33     {OR3x1   {A A1 B A2 C A3 Y -}            OAI211xp5 {A1 B1 A2 B2 B - C C Y Y}}
    OAI322xp33     {OR3x1   {A A1 B A2 C A3 Y -}            OAI221xp5 {A1 B1 A2 B2 B1 C1 B2 C2 C - Y Y}}
    OAI331xp33     {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y -}  INVxp67 {A - Y Y}}
    OAI332xp33     {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y -}  INVxp67 {A - Y Y}}
    OAI333xp33     {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y -}  INVxp67 {A - Y Y}}
    NAND5xp2       {AND4x1  {A A B B C C D D Y -}           NAND2xp5  {A - B E Y Y}}
    NOR5xp2        {OR4x1   {A A B B C C D D Y -}           NOR2xp67  {A - B E Y Y}}
  }

  variable remastered {}
  variable created {}
  variable removed {}
  variable nets {}
  variable counts {}
}

proc kit_replace::read_banned {path} {
  if {![file readable $path]} {
    error "kit_replace: cannot read $path"
  }
  set handle [open $path]
  set banned {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^\S+_ASAP7_75t_(L|R|SL)$} $line]} {
      close $handle
      error "kit_replace: cannot parse '$line' in $path"
    }
    dict set banned $line 1
  }
  close $handle
  if {![dict size $banned]} {
    error "kit_replace: no masters in $path"
  }
  return $banned
}

proc kit_replace::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "kit_replace: no master $name in the database's libraries"
  }
  return $master
}

proc kit_replace::unique_name {kind base} {
  set block [ord::get_db_block]
  set name $base
  for {set index 1} {[$block find$kind $name] ne "NULL"} {incr index} {
    set name ${base}_$index
  }
  return $name
}

proc kit_replace::signal_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set found [[$iterm getMTerm] getName] $net
    }
  }
  return $found
}

proc kit_replace::touch {pin_nets} {
  variable nets
  dict for {pin net} $pin_nets {
    dict set nets [$net getName] 1
  }
}

proc kit_replace::remaster {inst name class} {
  variable remastered
  variable counts
  set new_master [master $name]
  set old_name [[$inst getMaster] getName]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$new_master findMTerm [$mterm getName]] eq "NULL"} {
      error "kit_replace: $name has no pin [$mterm getName] of $old_name"
    }
  }
  touch [signal_nets $inst]
  if {![$inst swapMaster $new_master]} {
    error "kit_replace: [$inst getName] cannot take $name in place of $old_name"
  }
  lappend remastered [$inst getName]
  dict incr counts $class
}

proc kit_replace::split_cell {inst recipe flavor} {
  variable created
  variable removed
  variable counts
  set block [ord::get_db_block]
  set old_name [$inst getName]
  set pin_nets [signal_nets $inst]
  touch $pin_nets

  set internal [odb::dbNet_create $block [unique_name Net ${old_name}_kit]]
  touch [dict create - $internal]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set placed [$inst isPlaced]

  set index 0
  foreach {base connections} $recipe {
    set new_master [master ${base}_ASAP7_75t_$flavor]
    set new [odb::dbInst_create $block $new_master [unique_name Inst ${old_name}_kit$index]]
    foreach {pin source} $connections {
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} {
        error "kit_replace: [$new_master getName] has no pin $pin"
      }
      if {$source eq "-"} {
        $iterm connect $internal
      } elseif {[dict exists $pin_nets $source]} {
        $iterm connect [dict get $pin_nets $source]
      } elseif {[[$new_master findMTerm $pin] getIoType] eq "INPUT"} {
        error "kit_replace: input $source of $old_name is not connected"
      }
    }
    if {$placed} {
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      incr x [$new_master getWidth]
    }
    lappend created [$new getName]
    incr index
  }

  odb::dbInst_destroy $inst
  lappend removed $old_name
  dict incr counts pair
}

# Replaces every instance of a banned master in the loaded block. New cells are placed at the old cell's
# origin, side by side and unlegalized, and have no supply pins connected until global_connect runs.
proc kit_replace::replace_all {banned_file} {
  variable swaps
  variable pairs
  variable remastered {}
  variable created {}
  variable removed {}
  variable nets {}
  variable counts [dict create swap 0 weak 0 pair 0 sequential 0]

  set banned [read_banned $banned_file]
  foreach {old new} $swaps {
    foreach flavor {L R SL} {
      if {[dict exists $banned ${new}_ASAP7_75t_$flavor]} {
        error "kit_replace: the swap target ${new}_ASAP7_75t_$flavor is banned"
      }
    }
  }
  dict for {old recipe} $pairs {
    foreach {base connections} $recipe {
      foreach flavor {L R SL} {
        if {[dict exists $banned ${base}_ASAP7_75t_$flavor]} {
          error "kit_replace: ${base}_ASAP7_75t_$flavor in the replacement of $old is banned"
        }
      }
    }
  }

  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend targets $inst
    }
  }
  foreach inst $targets {
    set name [[$inst getMaster] getName]
    regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $name -> base flavor
    if {[dict exists $swaps $base]} {
      set class [expr {[string match *xp33 $base] ? "swap" : "weak"}]
      remaster $inst [dict get $swaps $base]_ASAP7_75t_$flavor $class
    } elseif {[dict exists $pairs $base]} {
      split_cell $inst [dict get $pairs $base] $flavor
    } elseif {$flavor eq "SL" && ![dict exists $banned ${base}_ASAP7_75t_L]} {
      # the list bans no other SLVT cell, so this is a flop, latch or clock gate
      remaster $inst ${base}_ASAP7_75t_L sequential
    } else {
      error "kit_replace: no replacement for banned master $name ([$inst getName])"
    }
  }

  dict for {class count} $counts {
    puts "kit_replace: $class $count"
  }
  puts [format "kit_replace: %d instances re-mastered, %d removed, %d created, %d nets touched" \
    [llength $remastered] [llength $removed] [llength $created] [dict size $nets]]
  return [dict create remastered $remastered created $created removed $removed \
    nets [dict keys $nets] counts $counts]
}

# Legalizes the re-mastered and new cells with every other placed cell locked. Fillers must be gone first.
proc kit_replace::legalize {result} {
  set block [ord::get_db_block]
  set moving {}
  foreach name [concat [dict get $result remastered] [dict get $result created]] {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "kit_replace: detailed_placement failed: $message"
  }
  return [llength $locked]
}
