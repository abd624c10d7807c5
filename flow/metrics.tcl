# Stage figures as flat JSON objects, for the run records
proc json_text {figures} {
    set items {}
    dict for {key value} $figures {
        if {![string is double -strict $value]} { set value "\"$value\"" }
        lappend items "  \"$key\": $value"
    }
    return "\{\n[join $items ",\n"]\n\}"
}

proc write_metrics {stage figures} {
    file mkdir $::env(BUILD_DIR)/metrics
    set handle [open $::env(BUILD_DIR)/metrics/$stage.json w]
    puts $handle [json_text $figures]
    close $handle
}

proc merge_metrics {stages} {
    package require json
    set merged {}
    foreach stage $stages {
        set handle [open $::env(BUILD_DIR)/metrics/$stage.json]
        set merged [dict merge $merged [json::json2dict [read $handle]]]
        close $handle
    }
    set handle [open $::env(BUILD_DIR)/metrics.json w]
    puts $handle [json_text $merged]
    close $handle
}
