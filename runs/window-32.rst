Port path of the CSR output
===========================

Synthesis of the 32-beat window (commit e125f04) estimated the clock missed by 132 ps::

    FLOW-040 49102 cells ... the clock of 1000 ps is missed by 132 ps, at clk
    FLOW-046 the latest path runs from m_csr_tready to
             u_backend.u_csr_output.column_packed[11]$_SDFFE_PP0P_/D

``m_csr_tready`` arrives 500 ps into the cycle and fed the beat logic of the CSR output, its
state machine and the column packer. A skid register now takes a beat when the port is held,
so the beat logic sees only the registered skid state and the port's ready reaches only the
port and skid registers. The next synthesis (commit 7036f6f) met the clock with 15 ps to spare
by its own estimate, at 49,349 cells::

    FLOW-040 49349 cells, 17977 of them registers, area 21870.3; the clock of 1000 ps is met
             with 15 ps to spare
