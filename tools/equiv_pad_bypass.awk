# The scan_en pad becomes a wire, so that the held scan_en reaches the core.
/^ *sg13g2_IOPadIn u_pad_scan_en \(/ {
  held = " "
}

held != "" {
  held = held $0
  if (held ~ /\);/) {
    core = held
    sub(/.*\.p2c\(/, "", core)
    sub(/\).*/, "", core)
    port = held
    sub(/.*\.pad\(/, "", port)
    sub(/\).*/, "", port)
    print "  assign " core " = " port ";"
    bypassed = 1
    held = ""
  }
  next
}

{
  print
}

END {
  if (!bypassed) {
    print "equiv_pad_bypass: no u_pad_scan_en instance in " FILENAME > "/dev/stderr"
    exit 1
  }
}
