# Drop the parasitics of the first loaded net inside the block

/^\*NAME_MAP/ {
  in_map = 1
}
in_map && /^\*[0-9]+ / {
  name[$1] = $2
}

# Hold each net's lines until its end is seen
/^\*D_NET / {
  in_map = 0
  held = $0
  net = $2
  ports = 0
  pins = 0
  next
}
held != "" {
  held = held "\n" $0
  if ($1 == "*P") {
    ports++
  }
  if ($1 == "*I") {
    pins++
  }
  if ($1 == "*END") {
    if (!dropped && ports == 0 && pins >= 2) {
      dropped = 1
      printf "drop_net: dropped %s (%d pins)\n", (net in name ? name[net] : net), pins > "/dev/stderr"
    } else {
      print held
    }
    held = ""
  }
  next
}
{
  print
}
END {
  if (!dropped) {
    print "drop_net: no internal net found" > "/dev/stderr"
    exit 1
  }
}
