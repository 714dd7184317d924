// ============================================================================
// lint.vlt                    Lint waivers for kit models and the core stub
// ============================================================================

`verilator_config

lint_off -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/march_core_stub.sv"
lint_off -rule UNUSEDPARAM  -file "*/march_core_stub.sv"
