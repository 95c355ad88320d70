`verilator_config
// Lint waivers of the top level

// Flops without reset start from their declared value, as on the device.
lint_off -rule PROCASSINIT

// ECP5 primitives come from the black boxes of the Yosys installation.
lint_off -file "*/yosys/ecp5/cells_bb.v"

// Outputs and inputs of units not built yet: Ethernet MAC
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'rgmii_rx_ctl'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'rgmii_rxd'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'reg_done'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'reg_read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'reg_error'*"

// The clusterers and linkers are linted by their own targets with these
// rules off. VARHIDDEN is reported only in the whole image, where loop
// variables and function arguments meet names of other modules' scopes.
lint_off -rule DECLFILENAME -file "*rtl/cluster/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cluster/*"
lint_off -rule UNUSEDPARAM -file "*rtl/cluster/*"
lint_off -rule WIDTH -file "*rtl/cluster/*"
lint_off -rule DECLFILENAME -file "*rtl/link/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/*"
lint_off -rule UNUSEDPARAM -file "*rtl/link/*"
lint_off -rule WIDTH -file "*rtl/link/*"
lint_off -rule VARHIDDEN -file "*rtl/link/*"
lint_off -rule VARHIDDEN -file "*rtl/cluster/*"

// Monitor outputs and slice fields that only some domains use
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'bx_clk_stopped'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'slice_up'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'local_write'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'local_address'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/chickweed_top.v" -match "*'local_write_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/link_registers.v" -match "*'local_write_data'*"

// unused PLL outputs left open
lint_off -rule PINMISSING -file "*rtl/top/top_clocks.v"

// Receiver ports left open on purpose: DELAYF CFLAG and the second pair's
// gearbox tail, and the bits the gearbox and the event RAM word do not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/rx/rx_links.v" -match "*'CFLAG'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rx/rx_logic.v" -match "*'tail'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/rx_pair.v" -match "*'gear'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/rx_reader.v" -match "*'read_data'*"

// Domain resets are asserted asynchronously and released synchronously, so a
// unit may also sample them as synchronous resets
lint_off -rule SYNCASYNCNET
