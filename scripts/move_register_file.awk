# ------------------------------------------------------------------
# move_register_file.awk: DEF copy with the register file moved
# ------------------------------------------------------------------

# The DEF is read twice: first for the fence group's members, then to
# move them, the register file's own cells and the fence by "shift"
# database units north.

NR == FNR {
    if ($1 == "GROUPS") {
        inside = 1
    } else if ($1 == "END" && $2 == "GROUPS") {
        inside = 0
    } else if (inside) {
        # only the register_file group; the others have fences of their own
        first = 1
        if ($1 == "-") {
            group = $2
            first = 3
        }
        if (group == "register_file") {
            for (i = first; i <= NF && $i != "+" && $i != ";"; i++) {
                member[$i] = 1
            }
        }
    }
    next
}

$1 == "-" && $2 == "register_file" && $3 == "(" {
    $5 += shift
    $9 += shift
}

$1 == "-" && ($2 in member || $2 ~ /^u_doppler_tracker\.u_register_file\./) {
    for (i = 1; i <= NF; i++) {
        if ($i == "PLACED") {
            $(i + 3) += shift
        }
    }
}

{ print }
