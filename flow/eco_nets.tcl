# Nets of the routed layout with their drivers, for the ECO's cone import:
# NET INSTANCE PIN on each line
read_db $::env(ODB)
set channel [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      puts $channel "[$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      break
    }
  }
}
close $channel
