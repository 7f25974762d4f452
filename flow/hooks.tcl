# ----------------------------------------------------------------------------
# hooks.tcl    Steps that the router takes with commands of its own
# ----------------------------------------------------------------------------

# A few steps use commands or options that the router adds to OpenROAD's.
# These stand in the tool folder, one file a step, in the folder that
# FLOW_HOOKS names, and run in the calling script's scope. Where FLOW_HOOKS
# is not set, a step runs the plain OpenROAD command given as its fallback,
# and a step with no fallback stops the stage.
proc tool_step {name {fallback ""}} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set file $::env(FLOW_HOOKS)/$name.tcl
        if {![file exists $file]} { error "tool_step: $name: no hook $file" }
        uplevel 1 [list source $file]
    } elseif {$fallback ne ""} {
        puts "tool_step: $name: no hooks given, running OpenROAD's command"
        uplevel 1 $fallback
    } else {
        error "tool_step: $name: the step needs the tool hooks (FLOW_HOOKS)"
    }
}
