# slow corner views of the three Vt flavors and the register file
foreach liberty [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/*_SS_nldm_*.lib*]] {
    if {[regexp {_(L|R|SL)VT_} $liberty] && ![regexp {FAKE} $liberty]} {
        read_liberty $liberty
    }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# timing views of hardened blocks, after the platform's
if {[info exists ::env(BLOCK_LIBERTY)]} {
    foreach liberty $::env(BLOCK_LIBERTY) {
        read_liberty $liberty
    }
}
