viperfish-wbm
=============

viperfish-wbm is the write-buffer manager and R2T generator of a 4x100GbE iSCSI target adapter.
It takes the in-order TCP payload of four ports, delineates iSCSI PDUs, checks their CRC32C digests
and places the data of solicited SCSI Data-Out PDUs into 4 KiB pages of a 64 MiB buffer. Full pages
are handed to the flash back end, which returns each page once it has been programmed. The block is
implemented in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
