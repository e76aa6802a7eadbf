# Verdicts of our own target checks, for sta and openroad

# A target missed fails its check unless signoff/pending has a row "LEVEL_KEY reason" for it.
# PENDING points elsewhere only to test a check.
namespace eval own {
    variable pending {}
    variable failures {}
    variable misses {}

    set path [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
    if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
        set path $::env(PENDING)
    }
    if {![file isfile $path]} {
        error "own checks: no pending list $path"
    }
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(pme_[a-z]+_\S+)\s+(.+)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $channel
    unset path channel

    proc pending_reason {key} {
        variable pending
        return [expr {[dict exists $pending $key] ? [dict get $pending $key] : ""}]
    }

    # Word for a report line: met, missed (pending) or missed
    proc judge {key ok} {
        variable failures
        variable misses
        if {$ok} {
            return met
        }
        if {[pending_reason $key] ne ""} {
            if {$key ni $misses} {
                lappend misses $key
            }
            return "missed, pending $key"
        }
        if {$key ni $failures} {
            lappend failures $key
        }
        return missed
    }

    # Last step of a check, after its figures are written
    proc finish {check} {
        variable failures
        variable misses
        if {[llength $failures] > 0} {
            error "$check: target missed with no pending row ([join $failures {, }])"
        }
        if {[llength $misses] > 0} {
            puts "$check: targets met but for pending [join $misses {, }]"
        } else {
            puts "$check: every target met"
        }
    }
}
