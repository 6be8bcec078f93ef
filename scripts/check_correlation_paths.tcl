# Path selection shared by the correlation check and its net-by-net reading

# path options that pick out the path from a start point to an endpoint by name
proc path_options {start end} {
  set from [sta::find_pin $start]
  if {$from eq "NULL" || $from eq ""} {
    set options [list -from [get_ports $start]]
  } elseif {[get_property $from direction] eq "output"} {
    set options [list -through $from]
  } else {
    set options [list -from $from]
  }
  set to [sta::find_pin $end]
  if {$to eq "NULL" || $to eq ""} {
    set to [get_ports $end]
  }
  return [concat $options [list -to $to]]
}
