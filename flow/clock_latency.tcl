# Clock arrival at every register and macro clock pin, read from the timer after the tree is built. The late rise
# arrival is the slow scene's, and the early one the fast scene's, since each is the extreme over the scenes loaded.
namespace eval clock_latency {

    proc macros {} {
        set names {}
        foreach master [[ord::get_db] getLibs] {
            foreach cell [$master getMasters] {
                if {[$cell isBlock]} {
                    lappend names [$cell getName]
                }
            }
        }
        return $names
    }

    # dict clock -> pin -> {ss late ff early}, in seconds
    proc latencies {{macro_masters {}}} {
        if {$macro_masters eq ""} {
            set macro_masters [macros]
        }
        set result {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set pins [all_registers -clock $clock -clock_pins]
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] ni $macro_masters} continue
                if {[[$inst findITerm clk] getNet] eq "NULL"} continue
                set pin [get_pins [$inst getName]/clk]
                if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
                    lappend pins $pin
                }
            }
            foreach pin $pins {
                set late [get_property $pin arrival_max_rise]
                set early [get_property $pin arrival_min_rise]
                if {$late eq "" || $early eq ""} {
                    error "clock_latency: no arrival at [get_full_name $pin]"
                }
                dict set result $name $pin [list ss [expr {$late * 1e-12}] ff [expr {$early * 1e-12}]]
            }
        }
        return $result
    }
}
