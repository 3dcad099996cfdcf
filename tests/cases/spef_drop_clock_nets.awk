# SPEF with every net named after a clock left out

/^\*NAME_MAP/ { mapping = 1; print; next }
mapping && /^\*[0-9]+ / { names[$1] = $2; print; next }
mapping && /^\*[A-Z]/ { mapping = 0 }

/^\*D_NET / {
  name = ($2 in names) ? names[$2] : $2
  dropping = (name ~ /(^|[^a-z])clk|clknet/)
}
!dropping { print }
/^\*END/ { dropping = 0 }
