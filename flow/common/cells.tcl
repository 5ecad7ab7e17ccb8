# every flop has a scan twin (SDFH or SDFL) and none has an asynchronous control; latches are not used.
# flops and clock gates are low-Vt, and fractional drives are left out, as the platform does, for pin access.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
