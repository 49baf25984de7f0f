# Standard cells for synthesis: LVT at SS, with the barred cells marked

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend cell_libs {*}[glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
lappend cell_libs {*}[glob $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# Flops without a scan twin, latches, falling-edge and asynchronous flops, and the smallest drive strengths
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $barred {*}$cell_libs
