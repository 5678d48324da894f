/^    (pin|bus)\("/ {
  in_pin = ($0 ~ /pin\("res_valid"\)/)
}
in_pin && /cell_(rise|fall)\(/ {
  in_table = 1
}
in_table && /values\(/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  shifted = ""
  for (i = 1; i <= count; i++) {
    shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", values[i] + 50)
  }
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  in_table = 0
}
{ print }
