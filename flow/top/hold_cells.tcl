# ----------------------------------------------------------------------------
# hold_cells.tcl    Cell choice of the top's hold repairs
# ----------------------------------------------------------------------------
# Hold is padded with regular-Vt buffers and delay cells, which give more
# delay for their power than the low-Vt buffers that setup repair uses. Most
# hold ends lie on the PCS inputs and the capture read data, which a delay
# cell or two mends where a chain of six buffers did.

proc use_hold_cells {} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
        */HB4xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_R */BUFx4_ASAP7_75t_R}]
    set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_L}]
}

proc use_repair_cells {} {
    unset_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_L}]
    set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */BUFx2_ASAP7_75t_R */BUFx4_ASAP7_75t_R}]
}
