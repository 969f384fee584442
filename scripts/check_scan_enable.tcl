# Shift-mode hold exceptions on functional D pins rest on one fact: scan_en
# is 1 in mode shift and selects SI at every scan flop, so those D pins
# capture nothing. This check shows it for the registers that the
# exceptions name: each flop there is a scan flop whose SE pin is driven
# from the scan_en port through buffers alone.
#   SCAN_DB        routed database of the level
#   SCAN_PATTERNS  instance name patterns, each to match at least one flop
#   SCAN_LOCKUPS   instance name pattern of the chain heads' lockup latches
set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
}

proc enable_source {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if {$depth > 32} {
    return "too deep"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      return "[[$iterm getInst] getName] ([$master getName])"
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[[$iterm getInst] getName] without input"
    }
    return [enable_source [$input getNet] [expr {$depth + 1}]]
  }
  return "no driver"
}

set failures 0

# the lockup latches at the chain heads, which the functional constraints
# take out of hold: each must feed SI pins alone, through buffers, of scan
# flops whose SE comes from scan_en
proc si_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 32 && ([string match BUF* $master] || [string match HB* $master])} {
      lappend loads {*}[si_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

if {[info exists ::env(SCAN_LOCKUPS)]} {
  set latches 0
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_LOCKUPS) [$inst getName]]} {
      continue
    }
    incr latches
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      puts "FAIL [$inst getName]: no Q net"
      incr failures
      continue
    }
    set loads [si_loads [$q getNet] 0]
    if {![llength $loads]} {
      puts "FAIL [$inst getName]: Q drives nothing"
      incr failures
    }
    foreach load $loads {
      if {[catch {$load getMTerm} mterm] || [$mterm getName] ne "SI"} {
        puts "FAIL [$inst getName]: Q reaches [expr {[catch {$load getInst}] ? "port [$load getName]" : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]"
        incr failures
        continue
      }
      set flop [$load getInst]
      set se [$flop findITerm SE]
      set source [expr {$se eq "NULL" || [$se getNet] eq "NULL" ? "nothing" : [enable_source [$se getNet] 0]}]
      if {$source ne "scan_en"} {
        puts "FAIL [$inst getName]: [$flop getName] has SE from $source"
        incr failures
      }
    }
  }
  puts "lockups $::env(SCAN_LOCKUPS): $latches latches"
  if {!$latches} {
    puts "FAIL lockups $::env(SCAN_LOCKUPS) match no latch"
    incr failures
  }
}

foreach pattern $::env(SCAN_PATTERNS) {
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[$inst findITerm D] eq "NULL"} {
      continue
    }
    incr flops
    set master [[$inst getMaster] getName]
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL"} {
      puts "FAIL [$inst getName]: $master has no connected scan enable"
      incr failures
      continue
    }
    set source [enable_source [$se getNet] 0]
    if {$source ne "scan_en"} {
      puts "FAIL [$inst getName]: SE driven from $source"
      incr failures
    }
  }
  puts "pattern $pattern: $flops flops"
  if {!$flops} {
    puts "FAIL pattern $pattern matches no flop"
    incr failures
  }
}
if {$failures} {
  puts "SCAN ENABLE FAIL: $failures"
  exit 1
}
puts "SCAN ENABLE PASS"
