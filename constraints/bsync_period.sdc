# clk_core's period, read from design.json, which states the speed grade in one place; clk_half,
# east_clk and every bound that follows the period are derived from it in the other files
set period_source [open design.json]
set period_text [read $period_source]
close $period_source
if {![regexp {"port": *"clk_core",[^\}]*"period_ns": *([0-9]+(\.[0-9]+)?)} $period_text -> clk_core_period]} {
    error "design.json states no period_ns for clk_core"
}
unset period_source period_text
