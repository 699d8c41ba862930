dec-03: scan enable held in functional mode, outline at 54%
===========================================================

Same RTL as dec-02 (``b4c3ebb``). Three changes from dec-02's findings: ``scan_en`` held at
0 by case analysis in functional mode, a port buffer on ``test_mode``, and the outline
shrunk to 80.19 x 91.26 um (core 78.03 x 89.10 um) for 54% utilization. The run restarted
from the floorplan with the new SDC::

    make -C flow/fdt_dec sdc do-floorplan do-place

Timing and congestion came out clean. The worst path at SS was an output (+150.0 ps), the
worst register-to-register path +182.1 ps, global route showed no overflow, and
utilization was 53.5%. The electrical report did not::

    max slew
    Pin                                    Limit    Slew   Slack
    u_ingress.beat_data[464]$_DFF_P_/SE   320.00 29038.18 -28718.18 (VIOLATED)
    ... 6,791 pins in all

The resizer leaves nets under case analysis alone, so with ``scan_en`` held at 0 the scan
enable net reached all 6,749 SE pins and the clock gate test enables from one buffer. The
fix keeps the sign-off modes as they are and gives the layout flow a mode of its own:
``FDT_MODE=flow`` is the functional mode with ``scan_en`` free and without an input delay,
so the scan enable tree is buffered for slew, capacitance and fanout but not timed, and
ORFS runs in it (``config.mk``). ``buffer_ports`` then buffers ``scan_en`` itself, and the
hook inserts a buffer on ``test_mode`` only.

=============================  ==============  ==============
figure                         dec-02          dec-03
=============================  ==============  ==============
worst slack (func, SS)         -11.4 ps        +150.0 ps
register to register           +157.4 ps       +182.1 ps
max slew violations            0               6,791
utilization                    46.3%           53.5%
global route overflow          0               0
=============================  ==============  ==============
