# Libraries of one corner

# Read the cells of every Vt flavour at the corner, then the SRAMs' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
