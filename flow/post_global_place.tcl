# Global placement hook

# Fence the lane capture flops and their input buffers at the lane pins
# The fences are made after global placement because the placer diverges on
# a fence in a core that also holds the macro halo blockages.
source $::env(CMSRX_FLOW)/lane_regions.tcl

# Stitch the scan chains
source $::env(CMSRX_FLOW)/scan_stitch.tcl
