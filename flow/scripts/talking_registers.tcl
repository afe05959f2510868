# Registers that talk to a macro clock pin
# Those driving the write pins for wclk, those taking the read data for rclk, and both for the address macros.
proc talking_registers {inst clock_pin} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        switch -glob -- "$clock_pin $pin_name" {
            "wclk wmask*" {}
            "wclk w*_in*" - "clk *_in*" {
                lappend inputs [sta::find_pin "[$inst getName]/$pin_name"]
            }
            "rclk rdata_out*" - "clk rd_out*" {
                lappend outputs [sta::find_pin "[$inst getName]/$pin_name"]
            }
        }
    }
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
    }
    set registers {}
    foreach cell $cells {
        set register [sta::sta_to_db_inst $cell]
        set master [$register getMaster]
        if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            dict set registers [$register getName] 1
        }
    }
    return [dict keys $registers]
}
