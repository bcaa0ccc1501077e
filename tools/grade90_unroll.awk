# Copy of RTL text with the registers of one clock turned into wires

# With drop set, the clock's declaration and the gate that drives it go too,
# for text in which the clock drives no other register.

drop && $0 ~ "^ *logic +" clock ";$" {
    next
}

drop && /kgeo_clock_gate / {
    held = $0
    in_gate = 1
    next
}

in_gate {
    held = held "\n" $0
    if ($0 ~ /^ *\);$/) {
        in_gate = 0
        if (held !~ "gated_clk *\\(" clock "\\)") {
            print held
        }
    }
    next
}

$0 ~ "always_ff @\\(posedge " clock "\\) begin" {
    sub("always_ff @\\(posedge " clock "\\)", "always_comb")
    in_block = 1
    print
    next
}

in_block && /^ *end$/ {
    in_block = 0
}

in_block {
    sub(/ <= /, " = ")
}

{
    print
}
