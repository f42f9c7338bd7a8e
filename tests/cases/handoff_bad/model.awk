# Shift one setup arc by 5 ps and move one hold arc to the falling edge
/pin\("/ {
  pin = $0
}
/timing_type :/ {
  type = $3
}
/_constraint\(/ {
  rising = ($0 ~ /rise_constraint/)
}
pin ~ /"beam_data\[0\]"/ && type == "setup_rising;" && rising && match($0, /"-?[0-9.]+"/) {
  value = substr($0, RSTART + 1, RLENGTH - 2) + 0.005
  $0 = substr($0, 1, RSTART - 1) "\"" sprintf("%.5f", value) "\"" substr($0, RSTART + RLENGTH)
}
pin ~ /"ring_in_valid"/ && /timing_type : hold_rising;/ {
  sub(/hold_rising/, "hold_falling")
}
{
  print
}
