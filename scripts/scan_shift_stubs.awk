# Empty SRAM model with the signal pins of its LEF, for the scan shift simulation
/^MACRO / { cell = $2 }
/^ *PIN / { pin = $2 }
/^ *DIRECTION / && pin != "" {
    direction = tolower($2)
    base = pin
    bit = -1
    if (match(pin, /\[[0-9]+\]$/)) {
        base = substr(pin, 1, RSTART - 1)
        bit = substr(pin, RSTART + 1, RLENGTH - 2) + 0
    }
    if (direction != "inout") {
        if (!(base in kind)) order[++count] = base
        kind[base] = direction
        if (bit > width[base]) width[base] = bit
        if (bit < 0) width[base] = -1
    }
    pin = ""
}
END {
    printf "module %s (", cell
    for (i = 1; i <= count; i++) printf "%s%s", (i > 1 ? ", " : ""), order[i]
    print ");"
    for (i = 1; i <= count; i++) {
        name = order[i]
        if (width[name] >= 0) printf "    %s [%d:0] %s;\n", kind[name], width[name], name
        else printf "    %s %s;\n", kind[name], name
    }
    print "endmodule"
}
