VERSION 5.8 ;
MACRO tiny_block
  PIN a
    DIRECTION INPUT ;
  END a
END tiny_block
END LIBRARY
