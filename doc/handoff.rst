Release hand-off
================

A release is handed to the board team as the configuration of the committed
seed (``SEED`` in the Makefile, seed 2) in two forms, one for SRAM loading
over JTAG and one for the SPI configuration flash, with the pin table of the
constraints for the schematic. ``make release`` writes them into
``build/release/`` from the routed seed, placing and routing it first when
its inputs have changed. None of them is committed.

==================  ==========================================================================
File                Content
==================  ==========================================================================
knn_top.bit         compressed bitstream (``ecppack --compress``) for loading into SRAM
knn_top_flash.bin   the same configuration with the SPI read mode and configuration clock of
                    *Interface specification*, section Configuration, a raw image that
                    starts at flash address 0
knn_top_pins.csv    one row for every pin of ``knn_top``, see section Pin table
SHA256SUMS          the SHA-256 of the three files above
==================  ==========================================================================

Both bitstreams carry the value of the VERSION register as their USERCODE,
derived from the ``VERSION`` file (major in bits 31:16, minor in bits 15:0).
``make release`` fails when that value differs from ``DESIGN_VERSION`` in the
register file, when a bitstream does not carry it, when the flash image is
larger than the flash of *Interface specification*, section Configuration, or
when ``rtl/``, ``constraints/``, ``flow/``, ``scripts/``, the Makefile or
``VERSION`` differ from the commit.

Files
-----

The files of release 1.5 (USERCODE 0x00010005) come from ``make release`` on
commit 636b38b, and ``scripts/release.py`` rewrites this section at the end of
every run. ``SHA256SUMS`` in the same folder holds the checksums in the form
that ``sha256sum -c`` reads.

=====================  =========  ================================================================  =======
File                   Bytes      SHA-256                                                           Commit
=====================  =========  ================================================================  =======
``knn_top.bit``        1,699,824  7a3871945cda6754d6a8ab9fd99ede3fcb4f2557cb20709877d3323dca6f5c1b  636b38b
``knn_top_flash.bin``  1,699,828  492d81ae4c5e5771fb87dec2265cebd506e3ff3b2858ccfb605a864fa28a04d5  636b38b
``knn_top_pins.csv``   4,208      fcb7c17912864f28029d0730a087b30f4043d5a8320abdac56060d9cab66fa6d  636b38b
=====================  =========  ================================================================  =======

Loading
-------

The SRAM bitstream is loaded with a JTAG programmer that loads an ECP5
``.bit`` into SRAM (for example ``openFPGALoader -c <cable> knn_top.bit``, or
the SRAM program operation of the vendor programmer). The configuration is
lost at power-down, so this form serves bring-up and tests.

The flash image is written unchanged at address 0 of the configuration
flash, either through the FPGA's JTAG port with a programmer that reaches the
flash through the ECP5 (for example ``openFPGALoader -c <cable> -f
knn_top_flash.bin``, or the SPI flash operation of the vendor programmer), or
with a flash programmer on the board's SPI lines where the board brings them
out. The FPGA reads the image at the next power-up or PROGRAMN pulse.

Before loading, ``sha256sum -c SHA256SUMS`` in the folder checks the three
files. After loading, the USERCODE read over JTAG and the VERSION register
read over the bridge must both equal the release's value.

Pin table
---------

``scripts/pin_table.py`` writes the pin table from the LOCATE and IOBUF lines
of ``constraints/knn_top.lpf``, the banks of the Trellis I/O database of the
LFE5U-85F and the port list of ``rtl/knn_top.sv``. It uses the same LPF and
database reading as the pin check (*Pin and bank plan*, section Checks), and
it fails and writes no table when a port has no LOCATE or IOBUF, a ball is not
a CABGA554 ball, an IOBUF has no I/O standard or an attribute value the check
does not know, or a line of the LPF or the port list cannot be parsed (a bus
range must be given in numbers).

===========  ================================================================================
Column       Content
===========  ================================================================================
pin          port name, with the bit index for a bus (``ft_data[7]``)
ball         CABGA554 ball
bank         I/O bank
io_standard  IO_TYPE of the LPF
drive_ma     DRIVE in mA, ``default`` when the LPF sets none, ``n/a`` on an input. The open
             flow programs drive strength only on 3.3 V pins, so every 2.5 V and 1.8 V
             output keeps the device default.
slew         SLEWRATE, ``default`` when the LPF sets none, ``n/a`` on an input
pull         PULLMODE, ``default`` when the LPF sets none
direction    ``in``, ``out`` or ``inout`` from the port list
===========  ================================================================================

hr_ck_n has no port and no constraint of its own. It is the complement pin
of the differential buffer of hr_ck (*Pin and bank plan*, section HyperRAM),
so its row takes the partner ball of hr_ck and the attributes and direction
of hr_ck.
