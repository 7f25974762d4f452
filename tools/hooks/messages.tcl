# messages.tcl    Notices of laypnr that a stage leaves out
#
# STA 3792 and 3793 note that a hardened block's timing model cannot show its
# inputs switching together, which holds for every such model; PPL 70 notes
# that a pin given at the die edge moves in by half its length.
suppress_message STA 3792
suppress_message STA 3793
suppress_message PPL 70
