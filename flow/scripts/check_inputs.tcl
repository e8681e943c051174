proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "input: $name is not set" }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} { fail "input: no $what $path" }
    return $path
}
