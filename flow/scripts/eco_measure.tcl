# Timing summary of the ECO sessions, in ps

proc eco_worst {delay corner} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set worst 1e9
    foreach path_end $ends {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

proc eco_count {delay margin} {
    return [llength [find_timing_paths -path_delay $delay -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]]
}

proc measure {label} {
    set setup [eco_worst max slow]
    set hold_slow [eco_worst min slow]
    set hold_fast [eco_worst min fast]
    puts [format "eco: %s: setup %.1f ps at slow, %d endpoints under %s ps; hold %.1f ps at fast, %.1f ps at slow,\
        %d endpoints under %s ps; %d pins over their slew limit" $label $setup \
        [eco_count max $::setup_margin] $::setup_margin $hold_fast $hold_slow \
        [eco_count min $::hold_margin] $::hold_margin [sta::max_slew_violation_count]]
}
