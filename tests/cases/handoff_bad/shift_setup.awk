# Setup of adc_valid to clk_core, 50 ps later than written
/^    pin\(/ {
  in_pin = ($0 ~ /pin\("adc_valid"\)/)
  in_setup = 0
}
in_pin && /timing\(\)/ {
  in_setup = 0
}
in_pin && /timing_type : setup_rising;/ {
  in_setup = 1
}
in_setup && /values\("/ {
  match($0, /"[^"]*"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) + 50
  sub(/"[^"]*"/, sprintf("\"%.5f\"", value))
}
{
  print
}
