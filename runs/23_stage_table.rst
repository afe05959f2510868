.. list-table::
   :header-rows: 1

   * - stage
     - build 1 hash
     - build 2 hash
     - same
     - build 1 figures
     - build 2 figures
   * - synthesis
     - daca0f2ee93c
     - daca0f2ee93c
     - yes
     - 
     - 
   * - floorplan
     - b2723e3c5976
     - b2723e3c5976
     - yes
     - 
     - 
   * - power grid
     - a23d8dda3776
     - a23d8dda3776
     - yes
     - 
     - 
   * - placement
     - c6aeab330b39
     - c6aeab330b39
     - yes
     - cells 48710, area um2 6928.3
     - cells 48710, area um2 6928.3
   * - tree
     - c650d1bdbe8a
     - c650d1bdbe8a
     - yes
     - setup 5.6, hold FF 14.6, hold buffers 1724
     - setup 5.6, hold FF 14.6, hold buffers 1724
   * - route, global route
     - 
     - 
     - 
     - setup -50.1, hold FF 6.5
     - setup -50.1, hold FF 6.5
   * - route, repair
     - 
     - 
     - 
     - setup 21.4, hold FF 10.3
     - setup 21.4, hold FF 10.3
   * - route
     - 94eab928a2ad
     - 259d4ec5122a
     - no
     - markers 0
     - markers 0
   * - closure, extracted before
     - 
     - 
     - 
     - setup 25.6, hold FF 5.8
     - setup 25.6, hold FF 5.8
   * - closure
     - b2996a1fca41
     - b308f764a8be
     - no
     - setup 25.6, hold FF 8.7, hold buffers 1, route try 1: DRT-1231 on 1 pins; try 2: DRT-1231 on 1 pins; try 3: 0 markers
     - setup 25.6, hold FF 8.7, hold buffers 1, route try 1: DRT-1231 on 1 pins; try 2: DRT-1231 on 1 pins; try 3: 0 markers
   * - final (DEF)
     - c785acee4ba1
     - c785acee4ba1
     - yes
     - cells 45820, setup 25.6, hold FF 8.7
     - cells 45820, setup 25.6, hold FF 8.7
   * - change order (DEF)
     - 8a9163b0b924
     - 8a9163b0b924
     - yes
     - changed cells 70, setup 21.3, hold FF 7.9
     - changed cells 70, setup 21.3, hold FF 7.9
