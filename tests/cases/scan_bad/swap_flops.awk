# Chain 5 listed with the flops at positions 20 and 21 swapped
$1 == 5 && $2 == 20 {
  held = $0
  next
}
$1 == 5 && $2 == 21 {
  split(held, first, " ")
  print $1, 20, $3, $4, first[5]
  print first[1], 21, first[3], first[4], $5
  next
}
{
  print
}
